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

# memory power on top of the Liberty views, which brings each bank to 3.5 mW when accessed every
# cycle (the arithmetic is in runs/macro-power.rst). The stack's view alone gives 2.8 mW against
# the 1 mW of the specification, and sign-off takes no negative addition, so the stack has none.
[power]
macro_mw.fakeram_256x128 = 0.68

[[allow]]
what = "constant_output"
names = [
  "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awaddr[0]",
  "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"
]
reason = "read bursts are at most 16 beats, and every write is one 32-byte aligned beat"

[[allow]]
what = "constant_output"
names = [
  "m_axi_wdata[40]", "m_axi_wdata[41]", "m_axi_wdata[42]", "m_axi_wdata[43]", "m_axi_wdata[44]",
  "m_axi_wdata[45]", "m_axi_wdata[46]", "m_axi_wdata[47]", "m_axi_wdata[48]", "m_axi_wdata[49]",
  "m_axi_wdata[50]", "m_axi_wdata[51]", "m_axi_wdata[52]", "m_axi_wdata[53]", "m_axi_wdata[54]",
  "m_axi_wdata[55]", "m_axi_wdata[56]", "m_axi_wdata[57]", "m_axi_wdata[58]", "m_axi_wdata[59]",
  "m_axi_wdata[60]", "m_axi_wdata[61]", "m_axi_wdata[62]", "m_axi_wdata[63]", "m_axi_wdata[104]",
  "m_axi_wdata[105]", "m_axi_wdata[106]", "m_axi_wdata[107]", "m_axi_wdata[108]",
  "m_axi_wdata[109]", "m_axi_wdata[110]", "m_axi_wdata[111]", "m_axi_wdata[112]",
  "m_axi_wdata[113]", "m_axi_wdata[114]", "m_axi_wdata[115]", "m_axi_wdata[116]",
  "m_axi_wdata[117]", "m_axi_wdata[118]", "m_axi_wdata[119]", "m_axi_wdata[120]",
  "m_axi_wdata[121]", "m_axi_wdata[122]", "m_axi_wdata[123]", "m_axi_wdata[124]",
  "m_axi_wdata[125]", "m_axi_wdata[126]", "m_axi_wdata[127]", "m_axi_wdata[168]",
  "m_axi_wdata[169]", "m_axi_wdata[170]", "m_axi_wdata[171]", "m_axi_wdata[172]",
  "m_axi_wdata[173]", "m_axi_wdata[174]", "m_axi_wdata[175]", "m_axi_wdata[176]",
  "m_axi_wdata[177]", "m_axi_wdata[178]", "m_axi_wdata[179]", "m_axi_wdata[180]",
  "m_axi_wdata[181]", "m_axi_wdata[182]", "m_axi_wdata[183]", "m_axi_wdata[184]",
  "m_axi_wdata[185]", "m_axi_wdata[186]", "m_axi_wdata[187]", "m_axi_wdata[188]",
  "m_axi_wdata[189]", "m_axi_wdata[190]", "m_axi_wdata[191]", "m_axi_wdata[232]",
  "m_axi_wdata[233]", "m_axi_wdata[234]", "m_axi_wdata[235]", "m_axi_wdata[236]",
  "m_axi_wdata[237]", "m_axi_wdata[238]", "m_axi_wdata[239]", "m_axi_wdata[240]",
  "m_axi_wdata[241]", "m_axi_wdata[242]", "m_axi_wdata[243]", "m_axi_wdata[244]",
  "m_axi_wdata[245]", "m_axi_wdata[246]", "m_axi_wdata[247]", "m_axi_wdata[248]",
  "m_axi_wdata[249]", "m_axi_wdata[250]", "m_axi_wdata[251]", "m_axi_wdata[252]",
  "m_axi_wdata[253]", "m_axi_wdata[254]", "m_axi_wdata[255]"
]
reason = "each 64-bit slot of the write data carries a 40-bit pointer, whose upper 24 bits are zero"

# response and transfer bits that the engine does not need
[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]", "s_ahb_haddr[0]", "s_ahb_haddr[1]", "s_ahb_htrans[0]"]
reason = "bit 1 of a response marks SLVERR and DECERR alike and EXOKAY cannot occur without exclusive accesses; registers are word-addressed; NONSEQ and SEQ transfers are served alike"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_control_registers.bist_busy_level", "u_control_registers.busy_level", "u_control_registers.u_bist_done.u_acknowledge.toggle", "u_control_registers.u_bist_done.u_request.toggle", "u_control_registers.u_bist_start.u_acknowledge.toggle", "u_control_registers.u_bist_start.u_request.toggle", "u_control_registers.u_done.u_acknowledge.toggle", "u_control_registers.u_done.u_request.toggle", "u_control_registers.u_start.u_acknowledge.toggle", "u_control_registers.u_start.u_request.toggle"]
reason = "busy levels and the request and acknowledge toggles of the four handshakes, each through sync_bit"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_control_registers.u_core_ahb_reset.stage1"]
reason = "hresetn enters the core domain through reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control_registers.u_ahb_core_reset.stage1", "u_control_registers.u_core_reset.stage1"]
reason = "rst_n is released through reset_sync in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.u_start.held_data", "u_control_registers.u_bist_start.held_data", "u_control_registers.u_done.held_data", "u_control_registers.u_bist_done.held_data"]
reason = "each handshake holds its data from the request toggle until the acknowledge returns, and the receiving side loads it on the synchronized toggle"
