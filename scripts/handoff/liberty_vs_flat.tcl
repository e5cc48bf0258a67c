set port_loads [dict create]
set port_cuts [dict create]
set derates [dict create]

proc port_names {objects} {
  set names {}
  foreach object $objects {
    foreach item $object {
      if {![catch {get_full_name $item} name] && [llength [get_ports -quiet $name]]} {
        lappend names $name
      }
    }
  }
  return $names
}

proc record_constant {args} {
  foreach name [port_names [list [lindex $args end]]] {
    dict set ::port_cuts $name constant
  }
  set_case_analysis_of_sdc {*}$args
}

proc record_load {args} {
  foreach name [port_names [list [lindex $args end]]] {
    dict set ::port_loads $name [lindex $args end-1]
  }
  set_load_of_sdc {*}$args
}

proc record_derate {args} {
  if {[llength $args] == 2} {
    dict set ::derates [string trimleft [lindex $args 0] -] [lindex $args 1]
  }
  set_timing_derate_of_sdc {*}$args
}

# A bound from a port, or a cut from a port toward one clock, is dropped, because the model
# carries neither and times such a port against the clock as a register input. A cut of a
# whole port stays, and the model leaves out that port's arcs of the same check.
proc skip_port_exception {command args} {
  set from [lsearch -exact $args -from]
  set names {}
  if {$from >= 0} {
    set names [port_names [list [lindex $args $from+1]]]
  }
  set whole [expr {"-to" ni $args && "-through" ni $args}]
  if {[llength $names] && ($command eq "set_max_delay" || !$whole)} {
    return
  }
  if {[llength $names] && $command eq "set_false_path" && "-setup" ni $args && "-hold" ni $args} {
    foreach name $names {
      dict set ::port_cuts $name false_path
    }
  }
  ${command}_of_sdc {*}$args
}

# constraints as the views read them
# The driving cells are left out, as when the views were written, so every port has an ideal
# edge. The port budgets are left out too, and zero delays take their place below.
set wrapped {set_driving_cell set_input_delay set_output_delay set_max_delay set_false_path set_load set_timing_derate set_case_analysis}
foreach command $wrapped {
  rename $command ${command}_of_sdc
}

proc set_driving_cell {args} {}
proc set_input_delay {args} {}
proc set_output_delay {args} {}
proc set_case_analysis {args} { record_constant {*}$args }
proc set_max_delay {args} { skip_port_exception set_max_delay {*}$args }
proc set_false_path {args} { skip_port_exception set_false_path {*}$args }
proc set_load {args} { record_load {*}$args }
proc set_timing_derate {args} { record_derate {*}$args }

source [file join $::env(TIMING_DIR) load.tcl]

foreach command $wrapped {
  rename $command {}
  rename ${command}_of_sdc $command
}

# clocks without uncertainty
# The model leaves out the clock uncertainty, which the top adds as its own margin.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}

# ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs [get_full_name $port]
  }
}
set outputs [lmap port [all_outputs] { get_full_name $port }]

set result [open $::env(ARCS) w]
puts $result "corner $::env(CORNER)"
foreach {end value} $derates {
  puts $result "derate $end $value"
}
foreach clock [all_clocks] {
  puts $result "clock [get_full_name $clock] [get_full_name [lindex [get_property $clock sources] 0]] [get_property $clock period]"
}
foreach name [concat $inputs $outputs] {
  set direction [expr {$name in $inputs ? "input" : "output"}]
  set load [expr {[dict exists $port_loads $name] ? [dict get $port_loads $name] : 0}]
  set cut [expr {[dict exists $port_cuts $name] ? [dict get $port_cuts $name] : "-"}]
  if {$cut eq "-" && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $name]]]]} {
    set cut unconnected
  }
  puts $result "port $name $direction $load $cut"
}

proc path_value {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return none
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_property $path arrival]]
}

# every arc at one slew of all inputs, the clock ports' too
proc measure {slew} {
  global inputs outputs result
  set_input_transition $slew [all_inputs]

  # clock to output, launched by each clock in turn
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set_output_delay 0 -clock $clock [all_outputs]
    foreach name $outputs {
      foreach side {max min} type {late early} {
        foreach edge {rise fall} {
          set value [path_value -from $clock -${edge}_to [get_ports $name] -path_delay $side]
          if {$value ne "none"} {
            puts $result "arc $slew $name $type $clock_name $edge [format %.2f [lindex $value 1]]"
          }
        }
      }
    }
    unset_output_delay -clock $clock [all_outputs]
  }

  # input setup and hold against each clock in turn
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock [get_ports $inputs]
    foreach name $inputs {
      foreach side {max min} type {setup hold} {
        foreach edge {rise fall} {
          set value [path_value -${edge}_from [get_ports $name] -to $clock -path_delay $side]
          if {$value eq "none"} {
            continue
          }
          set slack [lindex $value 0]
          set requirement [expr {$type eq "setup" ? $period - $slack : -$slack}]
          puts $result "arc $slew $name $type $clock_name $edge [format %.2f $requirement]"
        }
      }
    }
    unset_input_delay -clock $clock [get_ports $inputs]
  }
}

foreach slew $::env(PORT_SLEWS) {
  measure $slew
}

# paths from an input straight to an output
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [all_outputs]
  foreach path [find_timing_paths -from [get_ports $inputs] -to [all_outputs] -path_delay max \
                    -group_path_count 10 -endpoint_path_count 1] {
    puts $result "through [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
  unset_input_delay -clock $clock [get_ports $inputs]
  unset_output_delay -clock $clock [all_outputs]
}
puts $result "end"
close $result
puts "measured [llength $inputs] inputs and [llength $outputs] outputs at slews $::env(PORT_SLEWS) ps"
