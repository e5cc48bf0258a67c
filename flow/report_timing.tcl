source [file join $::env(FLOW_DIR) common.tcl]

set mode $::env(MODE)
load_stage 3_3_detail_place $mode
set_routing_layers -signal $::env(SIGNAL_LAYERS)
estimate_parasitics -placement

set prefix [file join $reports 3_4_timing_$mode]
check_setup -verbose > $prefix.check_setup.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold_paths.rpt

# hierarchy of a pin: the flat name up to the register
proc module_of {pin} {
  set inst [get_full_name [get_property $pin instance]]
  set parts [split [regsub -all {\\} $inst {}] .]
  if {[llength $parts] < 2} {
    return (top)
  }
  return [join [lrange $parts 0 end-1] .]
}

proc pin_label {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [regsub -all {\\} [get_full_name $pin] {}]
}

# worst setup ends, one path each, by start, end and module
# At most two rows go to one pair of start and end modules, so that one wide bus does not
# hide the other failing paths.
set period [get_property [lindex [all_clocks] 0] period]
set report [open $prefix.rpt w]
puts $report "mode $mode, period [format %.1f $period] ps, placement with estimated wires, ideal clocks"
puts $report [format "worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
                [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $report ""
puts $report [format "%9s  %-22s %-22s %s" slack "start module" "end module" "start -> end"]
set rows 0
array set pair_rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set pair "[module_of $start] [module_of $end]"
  if {[incr pair_rows($pair)] > 2} {
    continue
  }
  puts $report [format "%9.1f  %-22s %-22s %s -> %s" [get_property $path slack] \
                  [module_of $start] [module_of $end] [pin_label $start] [pin_label $end]]
  if {[incr rows] == 30} {
    break
  }
}
close $report
run_hook timing_report

puts [read [open $prefix.rpt]]
