source [file join $::env(FLOW_DIR) common.tcl]
source [file join $flow_dir parasitics.tcl]

set corner $::env(CORNER)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# One corner a session, since with several loaded every view takes the slow corner's clock to
# output. The constraints are read without their driving cells, which the model would
# otherwise count into every arc, the clock's too, and the top would read hold too well.
read_libraries
read_db [file join $results 6_final.odb]
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_sta
proc set_driving_cell {args} {}
read_constraints [lindex $::env(MODES) 0]
rename set_driving_cell {}
rename set_driving_cell_of_sta set_driving_cell
set_propagated_clock [all_clocks]

routed_parasitics 6_final_$corner
report_worst_slack -max
report_worst_slack -min

# the exact shapes give the metal along the edges, where the top's wires reach the pins
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $design.lef]
  write_abstract_lef -bloat_factor 0 [file join $abstract_dir ${design}_exact.lef]
}
write_timing_model -library_name ${design}_$corner [file join $abstract_dir ${design}_$corner.lib]
