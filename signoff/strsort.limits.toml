# strsort: the specification's limits for the string sort engine

kind = "block"
kit = "asap7"

# planned size: the statement of work estimated about 50,000 placed instances, and the first
# synthesis at four lanes gave about 125,000 cells, most of them the flop tables of the fetch unit,
# pointer buffer and writeback queue; the setting stays at twice the estimate, which bounds
# synthesis at 150,000 cells
cells = 100000

[limits]
# 3% of each rail at 1.25 times full load is 2.4% at the measured full load, since static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# AHB clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# AXI4 master, north edge
[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# AHB-Lite slave, its reset and the interrupt, west edge
[[timing.port]]
name = ["s_ahb_*", "hresetn", "irq"]
modes = ["func", "shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# test ports, west edge
[[timing.port]]
name = ["test_mode", "scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clocks and the core reset
[[timing.port]]
name = ["clk", "hclk", "rst_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[power]
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# throughput: 1,024 strings with random distinct 8-byte prefixes, four lanes, 200-cycle memory
[[goal]]
figure = "bench_sort_cycles"
max = 24000

# outline at RTL freeze: 52% starting utilization of the frozen RTL's synthesized area, 1.4 wide by
# 1 tall (die 272.2 by 194.4 um)
[[goal]]
figure = "die_area_um2"
max = 53000
