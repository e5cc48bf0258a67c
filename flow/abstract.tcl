source [file join $::env(FLOW_DIR) common.tcl]

set corner $::env(CORNER)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# constraints without driving cells
# The view would otherwise count the port driver into every arc, the clock's too, and the
# top would read hold at the block too optimistic.
rename set_driving_cell set_driving_cell_of_sta
proc set_driving_cell {args} {}
load_stage 3_3_detail_place func
rename set_driving_cell {}
rename set_driving_cell_of_sta set_driving_cell

set_routing_layers -signal $::env(SIGNAL_LAYERS)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $design.lef]
write_timing_model -library_name ${design}_$corner [file join $abstract_dir ${design}_$corner.lib]
