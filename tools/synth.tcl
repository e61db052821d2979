set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# slow corner, every Vt
# The first library sets the units (ps, fF), so the macros come last.
foreach vt {RVT LVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# cells left out
# The layout flow bars the xp and x1p sizes to ease congestion. Flops are
# restricted to DFFHQNx1, whose scan twin SDFHx1 the flow swaps in, and only
# ICGx1 is kept among the clock gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# Each constant output gets its own tie cell, which the scan stitch replaces.
set_tie_cells -per_port

# design
read_rtl -top melanite_btb {*}$rtl_files

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates on register enables
# Every inferred gate drives more than ten flops, because the tree builder can
# leave a smaller gated clock without a tree.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 11 -max_bits 64

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Cells are timed with 5% more late derate than at sign-off, to leave room for
# what placement and the clock tree take.
set_timing_derate -late -cell_delay 1.10

# An instantiated gate whose enable is constant would be removed, and an input
# isolation cell would be folded into the enables behind it.
set_dont_touch [get_cells *u_icg]
set_dont_touch [get_cells *u_and]

# build
synthesize -stages $out_dir/stages

# results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt

# threshold voltage mix
set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
    switch -regexp -- [get_property $cell ref_name] {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
        default { dict incr counts other }
    }
}
set standard_cells [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
set vt_report [open $out_dir/vt_share.txt w]
dict for {flavor count} $counts {
    puts $vt_report [format "%-6s %7d" $flavor $count]
}
puts $vt_report [format "SLVT share of standard cells: %.1f%%" [expr {100.0 * [dict get $counts SLVT] / max(1, $standard_cells)}]]
close $vt_report

write_register_record -flat $out_dir/registers.tsv
write_hints $out_dir/hints
write_netlist $out_dir/mapped.v

# test enable of the inferred clock gates
# Synthesis ties the test enable of the gates it infers low, which would stop
# their flops in shift. Every gate is joined to test_mode like the instantiated
# ones, and a tie cell left without loads is removed.
set netlist [open $out_dir/mapped.v]
set text [read $netlist]
close $netlist

set gate_pattern {(ICGx1_ASAP7_75t_R \S+\s+\([^;]*\.SE\()([^)]*)(\))}
set tie_nets {}
foreach {match head net tail} [regexp -all -inline $gate_pattern $text] {
    if {$net ne "test_mode" && $net ni $tie_nets} {
        lappend tie_nets $net
    }
}
set gates [regsub -all $gate_pattern $text {\1test_mode\3} text]

foreach net $tie_nets {
    set loads [regexp -all "\\($net\\)" $text]
    set tie "\n  TIE(LO|HI)x1_ASAP7_75t_\[A-Z\]+ \[^ \]+ \\(\n    \\.(L|H)\\($net\\)\n  \\);"
    if {$loads == 1 && [regsub $tie $text "" text]} {
        regsub "\n  wire $net;" $text "" text
    }
}

if {$gates != [regexp -all {ICGx1_ASAP7_75t_R } $text]} {
    puts stderr "synth: $gates of [regexp -all {ICGx1_ASAP7_75t_R } $text] clock gates found with a test enable"
    exit 1
}

set netlist [open $out_dir/melanite_btb.v w]
puts -nonewline $netlist $text
close $netlist
puts "$gates clock gates on test_mode"
