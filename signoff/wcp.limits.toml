# Wiarton-WCP, the specification's limits for the flat block "wcp"
kind = "block"
kit = "asap7"

# the specification estimated about 50,000 cells; the full RTL synthesizes to about
# 120,000 at the smallest accepted filter size, within the bar of 1.5 times this setting
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = "cap_clk"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# capture bus, registered at its first flop
[[timing.port]]
name = ["cap_data*", "cap_valid", "cap_trig"]
modes = ["func"]
input_ns = [0.25, 1.04]

# output stream to the host DMA
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# APB from the control fabric
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# scan shift: every timed port against scan_clk, budgeted as the 100 MHz APB
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput: one sample per core cycle into the forward transform
[[goal]]
figure = "bench_min_engine_samples_per_cycle"
min = 1.0

# a record is out within 12,500 core cycles of capture end
[[goal]]
figure = "bench_max_record_cycles"
max = 12500

# outline: 53% utilization in a 1.5:1 core, from the routed area of the first full pass
# (about 19,000 um2 of standard cells, 219 um2 of taps, 8,052 um2 of macros), with the core margin
[[goal]]
figure = "die_area_um2"
max = 54000
