# dvf_eco2: limits of the repair ECO on release 1.4, from the specification; those of release 1.4 unchanged
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8928
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.7856
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[goal]]
figure = "bench_fill_cycles"
max = 672

# Frozen outline: die 155.52 x 103.68 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 16124.32

# Power and area: the goals of release 1.3, with 150 um2 more cell area for the spare cells
[[goal]]
figure = "power_mw"
max = 33.0

[[goal]]
figure = "cell_area_um2"
max = 7150
