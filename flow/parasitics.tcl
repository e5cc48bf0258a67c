# Parasitics of the routed wires. Extraction refuses a layout with shorts, which a route that
# did not close can leave, and the global routes stand in for it then, with a warning.
proc routed_parasitics {name} {
  set spef [file join $::results $name.spef]
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    utl::warn FLW 51 "extraction refused ($message), timing goes by the global routes"
    estimate_parasitics -global_routing
    return 0
  }
  write_spef $spef
  read_spef $spef
  return 1
}
