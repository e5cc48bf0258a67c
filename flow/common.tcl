set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(STAGE)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# program-specific settings live beside the programs and are optional
proc run_hook {name} {
  set hook [file join [env_list HOOK_DIR] $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
    return 1
  }
  return 0
}

proc read_lefs {} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [env_list MACRO_LEFS] [env_list BLOCK_LEFS]] {
    read_lef $lef
  }
}

# standard cells of one corner, macros by their typical views
proc read_libraries {} {
  set corner slow
  if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
  }
  set cells [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYP_LIB_FILES} $corner]
  foreach lib [concat $::env($cells) [env_list MACRO_LIBS] [env_list BLOCK_LIBS]] {
    read_liberty $lib
  }
}

# the SDC picks its mode from the variable mode or SIGNOFF_MODE
proc read_constraints {{mode func}} {
  set ::mode $mode
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  source $::env(SETRC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  run_hook constraints
}

# hold repair may take the delay cells that the platform bars elsewhere
proc repair_hold {margin} {
  set cells [env_list HOLD_CELLS]
  if {[llength $cells]} {
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $margin
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

proc load_stage {name {mode func}} {
  read_libraries
  read_db [file join $::results $name.odb]
  read_constraints $mode
}

proc save_stage {name} {
  write_db [file join $::results $name.odb]
  write_def [file join $::results $name.def]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# macros by master and by a pattern on the instance's hierarchical name
proc find_macros {master_pattern {name_regexp .*}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[string match $master_pattern [$master getName]] && [regexp -nocase -- $name_regexp [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# exactly one macro must answer to a role, or the floorplan is wrong
proc find_macro {master_pattern name_regexp} {
  set found [find_macros $master_pattern $name_regexp]
  if {[llength $found] != 1} {
    set names [lmap inst $found {$inst getName}]
    utl::error FLW 1 "[llength $found] macros of $master_pattern match $name_regexp: $names"
  }
  return [lindex $found 0]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# cell area over the free core, without taps, fill and decap
proc report_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set count 0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  lassign [core_box] x0 y0 x1 y1
  set core [expr {($x1 - $x0) * ($y1 - $y0)}]
  set util [expr {100.0 * $cells / ($core - $macros)}]
  puts [format "utilization: %d cells, %.1f um2 of cells, %.1f um2 of macros, core %.1f um2, %.1f%% of the free core" \
          $count $cells $macros $core $util]
  return $util
}

# share of each threshold flavour among standard cells
proc report_vt_share {} {
  array set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      incr counts($flavour)
      incr total
    }
  }
  foreach flavour {SL L R} {
    puts [format "threshold %-2s %6d cells %5.1f%%" $flavour $counts($flavour) \
            [expr {$total ? 100.0 * $counts($flavour) / $total : 0}]]
  }
  return [expr {$total ? 100.0 * $counts(SL) / $total : 0}]
}

# router markers in a report of the detailed router, 0 where it wrote none
proc marker_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# A route that stops with markers left is taken up again from its wires, while that gains.
proc route_while_gaining {route_args drc_file} {
  set markers [marker_count $drc_file]
  for {set call 2} {$markers > 0 && $call <= $::env(ROUTE_CALLS)} {incr call} {
    puts "router markers left: $markers, route call $call"
    detailed_route {*}$route_args
    set left [marker_count $drc_file]
    if {$left >= $markers} {
      return $left
    }
    set markers $left
  }
  return $markers
}
