source [file join $::env(FLOW_DIR) common.tcl]

read_lefs
read_libraries
read_verilog [file join $results 1_synth.v]
link_design $design
read_constraints

# The rows stop short of the north and south edges, because a cell's rails and wells reach
# past its row: the neighbours that abut those edges must find no metal beyond the die.
set edge_space $::env(EDGE_SPACE)
initialize_floorplan -site asap7sc7p5t -rows $::env(CORE_ROWS) -sites $::env(CORE_SITES) \
  -core_space [list $edge_space $edge_space 0 0]
source $::env(MAKE_TRACKS)

# macros of the level
source [file join $flow_dir $level floorplan.tcl]

# keep-outs
# Each macro gets a hard placement blockage one halo wide all round, which the global placer
# respects as well as the rows that tapcell cuts below.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    create_blockage -region [list \
      [expr {max($core_x0, [um [$box xMin]] - $macro_halo)}] [expr {max($core_y0, [um [$box yMin]] - $macro_halo)}] \
      [expr {min($core_x1, [um [$box xMax]] + $macro_halo)}] [expr {min($core_y1, [um [$box yMax]] + $macro_halo)}]]
  }
}

# well taps
# Rows are cut a halo away from every macro, and row pieces under 14 um are dropped, because
# they would get no tap. Channels and slivers beside macros so stay free of cells.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

report_utilization
save_stage 2_1_floorplan
