# scan flip-flops of the level, with each synchronizer's two stages as one unit
# A unit is a list of instances that stay together in a chain. The first stage of a
# synchronizer feeds its second stage and nothing else, so it may neither end a chain nor
# drive any other scan input. Synchronizers are found by name (u_*_sync.first_q), since the
# netlist is flat.
proc scan_units {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] $inst
    }
  }
  set registers {}
  dict for {name inst} $flops {
    dict set registers [lindex [split $name $] 0] $inst
  }
  set units {}
  set paired {}
  dict for {register inst} $registers {
    if {![regexp {^(.*_sync)\.first_q(.*)$} $register -> prefix index]} {
      continue
    }
    if {![dict exists $registers $prefix.second_q$index]} {
      utl::error FLW 31 "synchronizer stage [$inst getName] has no second stage"
    }
    set second [dict get $registers $prefix.second_q$index]
    lappend units [list $inst $second]
    dict set paired [$inst getName] 1
    dict set paired [$second getName] 1
  }
  set synchronizers [llength $units]
  dict for {name inst} $flops {
    if {![dict exists $paired $name]} {
      lappend units [list $inst]
    }
  }
  puts "scan: [dict size $flops] scan flip-flops, $synchronizers synchronizers kept as pairs"
  return $units
}

# clock gates open in test
# Synthesis ties the test enable of the gates that it infers low. They go to test_mode like
# the gates of the RTL, or their flops would neither shift nor capture.
proc open_clock_gates {block} {
  set test_mode [[$block findBTerm test_mode] getNet]
  set moved 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL" && ![regexp {^TIE} [driver_master $net]]} {
      continue
    }
    if {$net ne "NULL"} {
      disconnect $enable
    }
    $enable connect $test_mode
    incr moved
  }
  puts "scan: $moved of $gates clock gates moved to test_mode"
}

proc driver_master {net} {
  set driver [net_driver $net]
  if {$driver eq {}} {
    return {}
  }
  return [[[$driver getInst] getMaster] getName]
}

proc unit_size {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# centers are read once, since the orders below measure every candidate
proc inst_center {inst} {
  if {![info exists ::scan_center($inst)]} {
    set box [$inst getBBox]
    set ::scan_center($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $::scan_center($inst)
}

proc term_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a unit stands where its last flop stands
proc unit_center {unit} {
  return [inst_center [lindex $unit end]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# wire of an order from one point to another, Manhattan, in database units
proc order_length {units start end} {
  set length 0
  set here $start
  foreach unit $units {
    foreach inst $unit {
      set next [inst_center $inst]
      incr length [distance $here $next]
      set here $next
    }
  }
  return [expr {$length + [distance $here $end]}]
}

# serpentine through stripes of equal count
# Stripes run along y (vertical) or along x (horizontal). Every stripe count up to the limit
# is tried in both directions, and the order with the least wire from start to end wins.
proc serpentine {units start end {directions {vertical horizontal}}} {
  if {[llength $units] < 2} {
    return $units
  }
  set best {}
  set best_length -1
  foreach direction $directions {
    set along [expr {$direction eq "vertical" ? 0 : 1}]
    set keyed {}
    foreach unit $units {
      set point [unit_center $unit]
      lappend keyed [list [lindex $point $along] [lindex $point [expr {1 - $along}]] $unit]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set limit [expr {min([llength $units], max(2, int(sqrt([llength $units])) * 2))}]
    for {set stripes 1} {$stripes <= $limit} {incr stripes} {
      set order {}
      set size [expr {double([llength $keyed]) / $stripes}]
      for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {round($stripe * $size)}]
        set last [expr {round(($stripe + 1) * $size) - 1}]
        set members [lsort -integer -index 1 [lrange $keyed $first $last]]
        if {$stripe % 2} {
          set members [lreverse $members]
        }
        foreach member $members {
          lappend order [lindex $member 2]
        }
      }
      foreach candidate [list $order [lreverse $order]] {
        set length [order_length $candidate $start $end]
        if {$best_length < 0 || $length < $best_length} {
          set best $candidate
          set best_length $length
        }
      }
    }
  }
  return $best
}

# units split in two by position along one axis, the low side first
proc split_units {units count axis} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [unit_center $unit] $axis] $unit]
  }
  set low {}
  set high {}
  set size 0
  foreach item [lsort -integer -index 0 $keyed] {
    set unit [lindex $item 1]
    if {$size < $count} {
      lappend low $unit
      incr size [llength $unit]
    } else {
      lappend high $unit
    }
  }
  return [list $low $high]
}

# nets
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 32 "net $name exists already"
  }
  return $net
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# a buffer, inverter or tie cell that drives nothing any more is removed, and so is what
# fed only it; port nets and every other cell stay
proc drop_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [net_loads $net]]} {
    return
  }
  set driver [net_driver $net]
  if {$driver eq {}} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {[regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
    drop_cell $inst
  }
}

proc drop_cell {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    drop_unloaded $net
  }
}

proc disconnect {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  drop_unloaded $net
}

proc core_point {point} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $point x y
  return [list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]]
}

proc place_near {inst point} {
  lassign [core_point $point] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# stitch units in order behind a net; returns the net of the last scan output
proc stitch {net units} {
  foreach unit $units {
    foreach inst $unit {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $net
      set net [output_net $inst QN]
    }
  }
  return $net
}

# SI of a flop swapped after the floorplan reads its own QN until the stitch
proc check_stitched {units} {
  set loops 0
  foreach unit $units {
    foreach inst $unit {
      if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        incr loops
      }
    }
  }
  if {$loops} {
    utl::error FLW 33 "$loops scan flip-flops still read their own output"
  }
}

# chain file: a header line a chain, then its elements in shift order
proc write_chains {path chains} {
  set file [open $path w]
  foreach chain $chains {
    puts $file [format "chain %s %s %s %d %.1f" [dict get $chain name] [dict get $chain scan_in] \
                  [dict get $chain scan_out] [dict get $chain length] [dict get $chain wire]]
    foreach element [dict get $chain elements] {
      puts $file "  $element"
    }
  }
  close $file
}

proc unit_elements {units} {
  set elements {}
  foreach unit $units {
    foreach inst $unit {
      lappend elements "flop [$inst getName]"
    }
  }
  return $elements
}
