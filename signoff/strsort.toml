include = ["signoff/strsort.limits.toml", "signoff/bumps.toml"]
design = "design.json"

[files]
synth = "build/strsort/synth.v"
odb = "build/strsort/final.odb"
gds = "build/strsort/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories of the kit's platform
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# fixed fields of the AXI4 master
[[allow]]
what = "constant_output"
names = ["m_axi_arsize", "m_axi_arburst", "m_axi_awid", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wlast"]
reason = "every burst is INCR of 32-byte beats, writes are single beats on one ID"

# memory power on top of the Liberty views, which bring each bank to 3.5 mW when accessed every
# cycle and the stack to 1 mW (the arithmetic is in runs/macro-power.rst)
[power]
macro_mw.fakeram_256x128 = 0.68
macro_mw.fakeram_32x46 = -1.82
