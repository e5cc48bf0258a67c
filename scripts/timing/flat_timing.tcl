source [file join [file dirname [info script]] load.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set report [open $::env(REPORT) w]
set paths_file $::env(PATHS)
file delete $paths_file

puts $report "$::env(TOP), mode $mode, $corner corner, [expr {$::env(CLOCK_TREE) ? {propagated} : {ideal}}] clocks"
puts $report "cells [llength [get_cells -hierarchical -filter {is_hierarchical == 0} *]], block copies [llength $block_copies], clock gate enables set to X [llength $released]"
puts $report ""

# constraint checks
# Ends that no check covers would be missing from every figure below. Multiple clocks, loops
# and generated clocks are listed only, because OpenSTA also counts a clock that case analysis
# stops at the test clock multiplexer.
set problems {}
set notes {}
foreach {check label} {
    -unconstrained_endpoints "unconstrained ends"
    -no_clock "registers without a clock"
    -no_output_delay "outputs without an output delay"
} {
    set items [setup_items $check]
    # In func and bist scan_en is held low, so no SI pin is read, and the constraints cut the
    # scan hops from scan_in and through the engines' scan pins. SI ends are counted apart.
    if {$check eq "-unconstrained_endpoints" && $mode in {func bist}} {
        set scan_ends [lsearch -all -inline -glob $items */SI]
        set items [lsearch -all -inline -not -glob $items */SI]
        if {[llength $scan_ends]} {
            lappend notes "[llength $scan_ends] SI ends without a check, unread while scan_en is low"
        }
    }
    if {[llength $items]} {
        lappend problems "[llength $items] $label" {*}[lmap item [lrange $items 0 19] { string cat "  " $item }]
    }
}
set items [open_inputs]
if {[llength $items]} {
    lappend problems "[llength $items] inputs without an input delay" {*}[lmap item $items { string cat "  " $item }]
}
if {[llength $problems]} {
    puts $report "check_setup:\n[join $problems \n]"
    close $report
    fail "paths without a check in mode $mode: [lindex $problems 0], see $::env(REPORT)"
}
foreach note $notes {
    puts $report "note, $note"
}
foreach check {-multiple_clock -loops -generated_clocks} {
    set items [setup_items $check]
    if {[llength $items]} {
        puts $report "note, check_setup $check: [llength $items], for example [lindex $items 0]"
    }
}
puts $report ""

# worst slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
if {[slack_text $setup] eq "none" || [slack_text $hold] eq "none"} {
    fail "no timed path in mode $mode: setup [slack_text $setup], hold [slack_text $hold]"
}
puts $report [format "%-6s %9s %12s" check worst total]
puts $report [format "%-6s %9.1f %12.1f" setup $setup $setup_tns]
puts $report [format "%-6s %9.1f %12.1f" hold $hold $hold_tns]
puts $report ""

proc clock_label {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    return [get_name $clock]
}

# worst of each path group
# Exceptions form groups of their own (path delay, asynchronous), so a bound on a crossing
# or a reset shows apart from the clocks.
foreach side {max min} check {setup hold} {
    puts $report "worst $check path of each group"
    puts $report [format "%9s  %-10s %-10s %s" slack launch capture "start -> end"]
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        puts $report [format "%9.1f  %-10s %-10s %s -> %s" [get_property $path slack] \
                          [clock_label $launch] [clock_label $capture] \
                          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $report ""
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths_file
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths_file

# paths across the block boundary
# Every pin of every copy is a through point, so one search finds paths into a copy, out of
# it and from one copy to another.
proc crossing_table {side boundary count} {
    set paths [find_timing_paths -path_delay $side -through $boundary \
                   -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        lappend rows [list [get_property $path slack] [level_of $start] [level_of $end] $start $end]
    }
    return $rows
}

set crossing {}
if {[llength $block_copies]} {
    set boundary [get_pins -of_objects $block_copies]
    foreach side {max min} check {setup hold} {
        set rows [crossing_table $side $boundary 10]
        if {![llength $rows]} {
            fail "no $check path crosses the boundary of $::env(BLOCK) in mode $mode"
        }
        lappend crossing [lindex $rows 0 0]
        puts $report "worst $check paths across the $::env(BLOCK) boundary"
        puts $report [format "%9s  %-12s %-12s %s" slack from to "start -> end"]
        foreach row $rows {
            lassign $row slack from to start end
            puts $report [format "%9.1f  %-12s %-12s %s -> %s" $slack $from $to $start $end]
        }
        puts $report ""
        report_checks -path_delay $side -through $boundary -fields {slew cap fanout} -digits 1 >> $paths_file
    }
} else {
    set crossing {none none}
}
close $report

puts [format "result %s %s setup %s tns %s hold %s hold_tns %s cross_setup %s cross_hold %s" $mode $corner \
          [slack_text $setup] [slack_text $setup_tns] [slack_text $hold] [slack_text $hold_tns] \
          [slack_text [lindex $crossing 0]] [slack_text [lindex $crossing 1]]]
