source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] grades.sdc]

# clocks
create_clock -name clk -period [dict get $grade period] [get_ports clk]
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
proc input_budget {reference delay ports} {
    set_input_delay {*}$reference -max $delay $ports
    set_input_delay {*}$reference -min 0 $ports
}

proc output_budget {reference delay ports} {
    set_output_delay {*}$reference -max $delay $ports
    set_output_delay {*}$reference -min 0 $ports
}

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# west edge
input_budget $core [dict get $grade redirect] [get_ports {redir_valid redir_target* redir_id*}]
output_budget $core [dict get $grade redirect] [get_ports redir_ready]
input_budget $core [dict get $grade update] [get_ports {upd_valid upd_pc* upd_target* upd_type* upd_taken}]
output_budget $core [dict get $grade update] [get_ports upd_ready]
input_budget $core [dict get $grade override] [get_ports {ovr_valid ovr_id* ovr_slot* ovr_taken}]
output_budget $core [dict get $grade override] [get_ports ovr_ready]

# east edge
output_budget $core [dict get $grade queue_entry] [get_ports {fq_valid fq_start* fq_end_slot* fq_taken fq_id*}]
input_budget $core [dict get $grade credit] [get_ports fq_credit]
output_budget $core [dict get $grade probe] [get_ports {pf_valid pf_line*}]
input_budget $core [dict get $grade credit] [get_ports pf_ready]

# register ring
# ring_node_id is a strap that holds still in operation. It is compared with
# the packet address in the ring domain, so it takes the ring input budget.
input_budget $ring 4000 [get_ports {ring_in_valid ring_in_write ring_in_status ring_in_addr* ring_in_data* ring_out_ready ring_node_id*}]
output_budget $ring 4000 [get_ports {ring_in_ready ring_out_valid ring_out_write ring_out_status ring_out_addr* ring_out_data*}]

# scan
# The shift budget is 4 ns of the 10 ns shift clock. Here the scan ports on clk
# get the same 40% of the core period, which gives the flow setup and hold
# targets on the shift paths.
input_budget $core [dict get $grade scan] [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
output_budget $core [dict get $grade scan] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
input_budget $ring 4000 [get_ports scan_in[8]]
output_budget $ring 4000 [get_ports scan_out[8]]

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
# The ring node crosses by synchronized request and acknowledge with held data, so each path is bounded to one core period.
set_max_delay [dict get $grade crossing] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound holds from the ring domain into the core domain.
set_max_delay [dict get $grade crossing] -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold across them is not defined.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
