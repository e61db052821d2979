set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "POWER FAIL $message"
    exit 1
}

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

# inputs
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set netlist [readable [setting POWER_NETLIST $root/build/route/final.v]]
set spef [readable [setting POWER_SPEF $root/build/route/views/melanite_btb_tt.spef]]
set sdc [readable [setting POWER_SDC $root/constraints/func.sdc]]
set scope [setting POWER_VCD_SCOPE melanite_btb_power/bench/dut]
set min_annotated_pct [setting POWER_MIN_ANNOTATED_PCT 99.9]
set idle_limit_pct 15.0
set half_limit_pct [setting POWER_HALF_LIMIT_PCT 60.0]
if {![string is double -strict $half_limit_pct] || $half_limit_pct > 60.0} {
    fail "the half-load limit must be a number of at most the specification's 60%, not $half_limit_pct"
}

# Other runs can be measured alone, without the ratios, which need all three.
set runs [setting POWER_RUN_LIST {workload idle half}]
set ratios [setting POWER_RATIOS 1]
if {$ratios && [lsort $runs] ne {half idle workload}} {
    fail "the ratios need the runs workload, idle and half, not $runs"
}

set activity [dict create]
foreach run $runs {
    set variable POWER_VCD_[string toupper $run]
    if {![info exists ::env($variable)]} {
        fail "$variable names no activity file"
    }
    dict set activity $run [readable $::env($variable)]
}

# typical libraries, standard cells of every threshold and the macros
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
        if {[llength $found] != 1} {
            fail "expected one TT library for $group $vt, found [llength $found]"
        }
        lappend libraries [lindex $found 0]
    }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    lappend libraries [readable $platform/lib/NLDM/$macro.lib]
}
foreach library $libraries {
    read_liberty $library
}
puts "corner typical (TT), [llength $libraries] Liberty files"
puts "netlist $netlist"
puts "parasitics $spef"

# routed design
read_verilog $netlist
link_design melanite_btb
set ::clock_tree_built 1
read_sdc $sdc
if {![read_spef $spef]} {
    fail "SPEF $spef was not read"
}

foreach clock {clk ring_clk} {
    set defined [get_clocks -quiet $clock]
    if {[llength $defined] == 0} {
        fail "the constraints define no clock $clock"
    }
    puts "clock $clock period [get_property $defined period]"
}

# Each run's activity must come from a bench clocked at the constraints' period,
# and at the period asked for, since the SDC takes its grade from the environment.
set period_ns [expr {[get_property [get_clocks clk] period] / 1000.0}]
if {[info exists ::env(POWER_PERIOD_NS)] && abs($::env(POWER_PERIOD_NS) - $period_ns) > 0.0005} {
    fail "the constraints give clk a period of $period_ns ns, not the $::env(POWER_PERIOD_NS) ns asked for"
}
foreach run $runs {
    set log [file rootname [dict get $activity $run]].log
    set handle [open [readable $log]]
    set text [read $handle]
    close $handle
    if {![regexp -line {^POWER WINDOW \S+ ([0-9.]+) ([0-9.]+) ns cycles (\d+) to (\d+)$} $text -> start end first last]
        || $last <= $first} {
        fail "$log has no power window"
    }
    # A run measured whole may start and end between clock edges.
    set cycles [expr {$last - $first}]
    set bench_ns [expr {($end - $start) / $cycles}]
    if {abs($bench_ns - $period_ns) > 0.0005 + 2.0 * $period_ns / $cycles} {
        fail [format "%s activity is clocked at %.4f ns, the constraints at %.4f ns" $run $bench_ns $period_ns]
    }
    puts [format "activity %s clocked at %.4f ns over %d cycles" $run $bench_ns $cycles]
}

# Annotations stay in place from one read to the next, so each read must
# cover the pins on its own. The pin total comes from the annotation report.
proc pin_total {} {
    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    set total 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
            incr total $count
        }
    }
    if {$total == 0} {
        fail "no activity annotation report"
    }
    return $total
}

proc read_activity {scope path} {
    sta::redirect_string_begin
    read_vcd -scope $scope $path
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {![regexp {Annotated (\d+) pin activities} $text -> count]} {
        fail "no annotation count from $path"
    }
    return $count
}

# design totals in mW: standard cells (the total less macros and pads) and
# the macros' internal power, which only an enabled macro draws
proc group_power_mw {} {
    set power [sta::design_power [sta::cmd_scene]]
    set total [lindex $power 3]
    set macro [lindex $power 19]
    set pad [lindex $power 23]
    set macro_internal [lindex $power 16]
    return [list [expr {($total - $macro - $pad) * 1e3}] [expr {$macro_internal * 1e3}]]
}

# standard cells' internal, switching and leakage power in mW
proc cell_split_mw {} {
    set power [sta::design_power [sta::cmd_scene]]
    set split {}
    foreach kind {0 1 2} {
        set cells [expr {[lindex $power $kind] - [lindex $power [expr {16 + $kind}]] \
            - [lindex $power [expr {20 + $kind}]]}]
        lappend split [expr {$cells * 1e3}]
    }
    return $split
}

set power [dict create]
set macro_power [dict create]
foreach run $runs {
    set count [read_activity $scope [dict get $activity $run]]
    set total [pin_total]
    set annotated [expr {100.0 * $count / $total}]
    puts [format "activity %s: %s, %d of %d pins annotated" $run [dict get $activity $run] $count $total]
    if {$annotated < $min_annotated_pct} {
        fail [format "%s activity annotates %.2f%% of pins, below %s%%" $run $annotated $min_annotated_pct]
    }
    report_power -digits 4
    if {[info exists ::env(POWER_INSTANCES)]} {
        report_power -instances [get_cells *] -digits 7 > $::env(POWER_INSTANCES)/instances_$run.txt
    }
    lassign [group_power_mw] cells macros
    dict set power $run $cells
    dict set macro_power $run $macros
    puts [format "power %s: standard cells %.4f mW, macro internal %.4f mW" $run $cells $macros]
    lassign [cell_split_mw] internal switching leakage
    puts [format "power split %s: internal %.4f mW, switching %.4f mW, leakage %.4f mW" \
        $run $internal $switching $leakage]
}

if {!$ratios} {
    puts "POWER MEASURED [join $runs]"
    exit 0
}

# figures and limits
set full [dict get $power workload]
set idle [dict get $power idle]
set half [dict get $power half]
if {$full <= 0.0} {
    fail "full-load power is $full mW"
}
set idle_pct [expr {100.0 * $idle / $full}]
set half_pct [expr {100.0 * $half / $full}]

puts [format "FIGURE power_full_mw %.4f" $full]
puts [format "FIGURE power_idle_mw %.4f" $idle]
puts [format "FIGURE power_half_mw %.4f" $half]
puts [format "FIGURE power_idle_ratio_pct %.2f" $idle_pct]
puts [format "FIGURE power_half_ratio_pct %.2f" $half_pct]

set macro_full [dict get $macro_power workload]
if {$macro_full > 0.0} {
    puts [format "macro internal power at half load: %.1f%% of full load" \
        [expr {100.0 * [dict get $macro_power half] / $macro_full}]]
}

set status 0
if {[dict get $macro_power idle] == 0.0} {
    puts "PASS idle run enables no SRAM"
} else {
    puts [format "FAIL idle run draws %.4f mW of macro internal power" [dict get $macro_power idle]]
    set status 1
}
foreach {name value limit} [list idle $idle_pct $idle_limit_pct half $half_pct $half_limit_pct] {
    if {$value <= $limit} {
        puts [format "PASS %s power %.2f%% of full load, limit %.1f%%" $name $value $limit]
    } else {
        puts [format "FAIL %s power %.2f%% of full load, limit %.1f%%" $name $value $limit]
        set status 1
    }
}
exit $status
