source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] grades.sdc]

# Every flop takes its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]
# Every clock gate is held open during shift.
set_case_analysis 1 [get_ports test_mode]
# The BIST controller is idle during shift.
set_case_analysis 0 [get_ports mbist_mode]

# clocks
# Both clock ports carry the 100 MHz shift clock from the tester.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their delays carry 10%.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# port budgets, counted from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ports of the ring domain and its scan chain
set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_status ring_in_addr* ring_in_data* ring_out_ready ring_node_id* scan_in[8]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_write ring_out_status ring_out_addr* ring_out_data* scan_out[8]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# all other ports
set asynchronous_inputs [get_ports {clk ring_clk rst_n ring_rst_n bist_start mbist_mode}]
set core_inputs [all_inputs]
foreach port [concat $ring_inputs $asynchronous_inputs] {
    set core_inputs [delete_from_list $core_inputs $port]
}
set core_outputs [all_outputs]
foreach port [concat $ring_outputs [get_ports {bist_done bist_fail}]] {
    set core_outputs [delete_from_list $core_outputs $port]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# asynchronous inputs
set_input_delay {*}$core 0 [get_ports {rst_n bist_start mbist_mode}]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# Each enters a two-stage synchronizer, so only its wire to the first stage is bounded.
set_max_delay [dict get $grade crossing] -ignore_clock_latency -from [get_ports {rst_n ring_rst_n bist_start mbist_mode}]
# Hold has no meaning for an input that is sampled asynchronously.
set_false_path -hold -from [get_ports {rst_n ring_rst_n bist_start mbist_mode}]

# memory BIST status
# bist_done and bist_fail hold still from the end of a test to the next start and are read asynchronously, so only their wire is bounded.
set_max_delay [dict get $grade crossing] -ignore_clock_latency -to [get_ports {bist_done bist_fail}]

# crossings between clk and ring_clk
# Every flop loads its scan input during shift, so the crossings carry no data and keep the functional bound.
set_max_delay [dict get $grade crossing] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound holds from the ring domain into the core domain.
set_max_delay [dict get $grade crossing] -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The crossings carry no data during shift and are asynchronous in operation, so hold across them is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
