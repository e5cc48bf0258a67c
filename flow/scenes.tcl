# Stages from the clock tree on time every mode at both corners in one session. The macros
# and the engine's own view, where a level has one, serve both corners.
set scene_corners {slow fast}

proc corner_libraries {corner} {
  set cells [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYP_LIB_FILES} $corner]
  set blocks {}
  foreach view [env_list BLOCK_VIEWS] {
    lappend blocks [string map [list %CORNER% $corner] $view]
  }
  return [concat $::env($cells) [env_list MACRO_LIBS] $blocks]
}

proc read_scene_libraries {} {
  set files {}
  foreach corner $::scene_corners {
    lappend files {*}[corner_libraries $corner]
  }
  foreach lib [lsort -unique $files] {
    read_liberty $lib
  }
}

# Each mode reads the SDC once, and the SDC picks the mode from SIGNOFF_MODE. After the tree
# the port budgets move to the mean arrival of the registers.
proc read_scene_constraints {} {
  foreach mode $::env(MODES) {
    set ::mode $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    if {[lsearch [lmap scene [sta::scenes] {$scene name}] ${mode}_slow] < 0} {
      foreach corner $::scene_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
      }
    }
  }
  set_mode [lindex $::env(MODES) 0]
  source $::env(SETRC_TCL)
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  run_hook constraints
}

proc load_scenes {name {tree_built 1}} {
  set ::clock_tree_built $tree_built
  read_scene_libraries
  read_db [file join $::results $name.odb]
  read_scene_constraints
}

proc scenes {} {
  set names {}
  foreach mode $::env(MODES) {
    foreach corner $::scene_corners {
      lappend names ${mode}_$corner
    }
  }
  return $names
}

# worst setup and hold of every scene, one line each
proc report_scenes {title {file {}}} {
  set lines [list $title [format "%-12s %10s %12s %10s %12s" scene "setup ps" "setup tns" "hold ps" "hold tns"]]
  foreach scene [scenes] {
    lappend lines [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene \
                     [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                     [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  foreach line $lines {
    puts $line
  }
  if {$file ne {}} {
    set channel [open $file a]
    puts $channel [join $lines \n]
    puts $channel ""
    close $channel
  }
}

# clock latency and skew at each corner of the first mode
proc report_clock_scenes {{file {}}} {
  set mode [lindex $::env(MODES) 0]
  set text {}
  foreach corner $::scene_corners {
    append text "${mode}_$corner\n"
    with_output_to_variable latency {report_clock_latency -scenes ${mode}_$corner -digits 1}
    with_output_to_variable skew {report_clock_skew -scenes ${mode}_$corner -digits 1}
    append text $latency $skew
  }
  puts $text
  if {$file ne {}} {
    set channel [open $file a]
    puts $channel $text
    close $channel
  }
}

# The test enables are held in every mode, so no scene sees a slew on the nets behind them
# and repair passes their buffer trees by. Their holds are lifted for one repair and the
# constraints are read again.
proc repair_held_ports {} {
  foreach mode $::env(MODES) {
    set_mode $mode
    foreach port [env_list HELD_PORTS] {
      unset_case_analysis [get_ports $port]
    }
  }
  repair_design -slew_margin $::env(SLEW_MARGIN)
  read_scene_constraints
}
