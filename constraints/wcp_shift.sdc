set_units -time ps -capacitance fF

# clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode: the clock muxes pass scan_clk to all three trees
set_case_analysis 1 [get_ports scan_mode]
# scan_en is 1 while the chains shift, so every scan flop takes SI and every clock gate is held open. It is timed
# as a shift input below, with no case on it: OpenSTA passes no clock edge through a clock gate whose SE is held
# at a constant 1, which would leave the registers behind the gates, their scan links and the scan_en net untimed.

# drivers, loads and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# ports
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk cap_clk apb_clk scan_clk core_rst_n cap_rst_n apb_presetn scan_mode}} {
        lappend inputs $port
    }
}
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 5500 $inputs
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 5500 [all_outputs]

# D inputs of flip-flops
# scan_en is 1 while the chains shift, so every scan flop takes SI and no D input is captured. The synchronizer flops outside the chains
# feed the chains only through D inputs of scan flops, and their own outputs reach no clock, reset or scan pin,
# so their D paths carry nothing that shifting observes. Paths into D are therefore not timed in this mode.
# The scan shift simulation (scripts/scan_shift.py) asserts it: every chain shifts exactly while all other inputs,
# the functional clocks and the resets change in every cycle.
set_false_path -to [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]

# asynchronous resets
set reset_ports [get_ports {core_rst_n cap_rst_n apb_presetn}]
# each reset port reaches only the first stages of the reset synchronizers, clocked by scan_clk in this mode, and is bounded by one scan_clk period
set_max_delay 10000 -ignore_clock_latency -from $reset_ports
# assertion is asynchronous and release is resynchronized, so no hold relation applies
set_false_path -hold -from $reset_ports
