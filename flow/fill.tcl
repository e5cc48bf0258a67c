source [file join $::env(FLOW_DIR) common.tcl]

read_db [file join $results 5_3_eco.odb]

# Every row is filled, with decaps where they fit. Taps stay where tapcell put them.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [$inst getName]]} {
    incr fillers
  }
}
puts "fill: $fillers cells"
report_utilization
save_stage 6_final
