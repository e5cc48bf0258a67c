source [file join $::env(FLOW_DIR) common.tcl]

set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# The port budgets of the SDC refer to the register closest to the mean clock arrival, so the
# extracted wires of the slow corner are read ahead of the constraints, as at sign-off.
read_libraries
read_db [file join $results 6_final.odb]
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_sdc [file join $handoff_dir ${design}_$mode.sdc]

if {[info exists ::env(NETLIST)]} {
  write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(NETLIST)
}

# supply straps on the layers that the chip grid meets, one line a shape
if {[info exists ::env(STRAPS_FILE)]} {
  set channel [open $::env(STRAPS_FILE) w]
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in $::env(STRAP_LAYERS)} {
          puts $channel [format "%s %s %.3f %.3f %.3f %.3f" $name $layer \
                           [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
      }
    }
  }
  close $channel
}
