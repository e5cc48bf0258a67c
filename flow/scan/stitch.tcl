source [file join $::env(FLOW_DIR) common.tcl]
source [file join $flow_dir scan chains.tcl]

read_libraries
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_db [file join $results 3_1_global_place.odb]
}
set block [ord::get_db_block]
regexp {_(ASAP7_75t_[A-Z]+)$} $::env(TAP_CELL) -> cell_suffix

open_clock_gates $block
set units [scan_units $block]
set chains {}
source [file join $flow_dir scan $level.tcl]

# every scan flip-flop on exactly one chain
set stitched 0
foreach chain $chains {
  incr stitched [dict get $chain flops]
}
if {$stitched != [unit_size $units]} {
  utl::error FLW 34 "$stitched of [unit_size $units] scan flip-flops are on chains"
}
check_stitched $units

write_chains [file join $results 3_2_scan_chains.txt] $chains
set summary [open [file join $reports 3_2_scan.rpt] w]
foreach chain $chains {
  set line [format "chain %-3s %-13s %-13s %6d elements %6d flip-flops %9.1f um" [dict get $chain name] \
              [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain length] \
              [dict get $chain flops] [dict get $chain wire]]
  puts $line
  puts $summary $line
}
close $summary

report_utilization
save_stage 3_2_scan
