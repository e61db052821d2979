# the routed block with its parasitics, or its model alone in a bare top
if {$::env(VIEWS_CHECK_SIDE) eq "routed"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(PLATFORM_TCL)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_sdc $::env(VIEWS_CHECK_SDC)
  read_spef $::env(VIEWS_SPEF)
} else {
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design melanite_btb_wrapper
  read_sdc $::env(VIEWS_CHECK_SDC)
}

# links and their clocks
set links {
  redir {redir_*} clk
  upd {upd_*} clk
  ovr {ovr_*} clk
  fq {fq_*} clk
  pf {pf_*} clk
  ring {ring_in_* ring_out_* ring_node_id*} ring_clk
}

# worst slack in ps, or none without a path
proc worst_slack {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  format %.2f [get_property [lindex $paths 0] slack]
}

# zero external delay against the clock edge at the clock port
set ports {}
foreach {link patterns clock} $links {
  foreach port [lsort [lmap object [get_ports $patterns] { get_full_name $object }]] {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
    lappend ports $link $clock $port
  }
}

set report [open $::env(VIEWS_CHECK_REPORT) w]
puts $report "# link clock port direction setup_slack hold_slack"
foreach {link clock port} $ports {
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set ends [list -from [get_ports $port]]
  } else {
    set ends [list -to [get_ports $port]]
  }
  puts $report "$link $clock $port $direction [worst_slack max {*}$ends] [worst_slack min {*}$ends]"
}
close $report
