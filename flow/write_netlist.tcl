source [file join $::env(FLOW_DIR) common.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ports left out
set removed {}
foreach term [$block getBTerms] {
  foreach pattern [env_list REMOVE_PORTS] {
    if {[string match $pattern [$term getName]] || [string match "$pattern\\\[*" [$term getName]]} {
      lappend removed $term
      break
    }
  }
}
foreach term $removed {
  odb::dbBTerm_destroy $term
}
puts "netlist: [llength $removed] ports left out"

write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(NETLIST)
