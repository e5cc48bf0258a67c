# scan chains ordered again by clock leaf
# Two flops on one leaf net see no skew between them, and no shift path between them needed a
# hold buffer in run R10, while 1,507 of the 3,479 hops between leaves did. Between leaves the
# hold need follows the clock path that the two flops do not share, not which leaf is clocked
# first: in trial T2, 2 of 204 hops between leaves of one buffer needed hold cells, and 132 of
# 166 hops whose paths part at the first levels of the tree. Each chain keeps its flops and
# ends, visits the leaves depth first along the tree, and the flops of a leaf in a serpentine
# from where the chain enters to the next leaf.
source [file join $flow_dir scan chains.tcl]

proc leaf_net {unit} {
  return [[[lindex $unit 0] findITerm CLK] getNet]
}

proc point_mean {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# clock cells from the root down to a leaf net
proc tree_path {net} {
  set path {}
  while {$net ne "NULL" && [llength $path] < 64} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      break
    }
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc common_depth {a b} {
  set depth 0
  foreach x $a y $b {
    if {$x ne $y || $x eq {}} {
      break
    }
    incr depth
  }
  return $depth
}

proc weighted_center {leaves} {
  set x 0.0
  set y 0.0
  set count 0
  foreach leaf $leaves {
    lassign $::leaf_center($leaf) leaf_x leaf_y
    set size $::leaf_size($leaf)
    set x [expr {$x + $leaf_x * $size}]
    set y [expr {$y + $leaf_y * $size}]
    incr count $size
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# leaves of one branch of the tree, depth first
# The branches below a cell are visited nearest first, and the one that leads to the chain's
# last flop goes last.
proc visit_branch {leaves depth here tail_path} {
  if {[llength $leaves] == 1} {
    return $leaves
  }
  set branches [dict create]
  foreach leaf $leaves {
    dict lappend branches [lindex $::leaf_path($leaf) $depth] $leaf
  }
  if {[dict size $branches] == 1} {
    return [visit_branch $leaves [expr {$depth + 1}] $here $tail_path]
  }

  set last {}
  set tail_branch [lindex $tail_path $depth]
  if {$tail_branch ne {} && [dict exists $branches $tail_branch]} {
    set last $tail_branch
  }
  set left [lsearch -all -inline -not -exact [dict keys $branches] $last]
  set order {}
  while {[llength $left]} {
    set best {}
    set best_gap -1
    foreach branch $left {
      set gap [distance $here [weighted_center [dict get $branches $branch]]]
      if {$best_gap < 0 || $gap < $best_gap} {
        set best $branch
        set best_gap $gap
      }
    }
    set visited [visit_branch [dict get $branches $best] [expr {$depth + 1}] $here {}]
    lappend order {*}$visited
    set here $::leaf_center([lindex $visited end])
    set left [lsearch -all -inline -not -exact $left $best]
  }
  if {$last ne {}} {
    lappend order {*}[visit_branch [dict get $branches $last] [expr {$depth + 1}] $here $tail_path]
  }
  return $order
}

proc order_by_leaf {units start end tail} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [leaf_net $unit] $unit
  }
  dict for {leaf members} $groups {
    set points {}
    foreach unit $members {
      lappend points [unit_center $unit]
    }
    set name [$leaf getName]
    set ::leaf_center($name) [point_mean $points]
    set ::leaf_size($name) [llength $members]
    set ::leaf_path($name) [concat [tree_path $leaf] [list $name]]
    dict set by_name $name $members
  }

  set leaves [visit_branch [dict keys $by_name] 0 $start [concat [tree_path [leaf_net $tail]] [list [[leaf_net $tail] getName]]]]

  # leaf changes by the depth of the cell that both leaves share
  set changes [dict create]
  foreach leaf [lrange $leaves 0 end-1] next [lrange $leaves 1 end] {
    set below [expr {[llength $::leaf_path($next)] - [common_depth $::leaf_path($leaf) $::leaf_path($next)]}]
    dict incr changes $below
  }

  set order {}
  set here $start
  foreach leaf $leaves next [lrange $leaves 1 end] {
    set exit [expr {$next eq {} ? $end : $::leaf_center($next)}]
    set members [serpentine [dict get $by_name $leaf] $here $exit]
    lappend order {*}$members
    set here [unit_center [lindex $members end]]
  }
  return [list $order [llength $leaves] $changes]
}

set file [open [file join $results 3_2_scan_chains.txt]]
set chains {}
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "chain"} {
    lappend chains [dict create name [lindex $line 1] scan_in [lindex $line 2] scan_out [lindex $line 3] flops {}]
  } elseif {[lindex $line 0] eq "flop"} {
    set chain [lindex $chains end]
    dict lappend chain flops [lindex $line 1]
    lset chains end $chain
  }
}
close $file

set reordered {}
set all_units {}
foreach chain $chains {
  set index [dict get $chain name]
  set insts {}
  foreach name [dict get $chain flops] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 35 "scan flip-flop $name of chain $index is missing"
    }
    lappend insts $inst
  }

  # synchronizer pairs stay together
  set units {}
  for {set i 0} {$i < [llength $insts]} {incr i} {
    set inst [lindex $insts $i]
    if {[string match *_sync.first_q* [$inst getName]]} {
      lappend units [list $inst [lindex $insts [incr i]]]
    } else {
      lappend units [list $inst]
    }
  }

  # the last unit stays last, since the path from it to scan_out was sized for the port
  set head [[[lindex $insts 0] findITerm SI] getNet]
  if {$head eq "NULL"} {
    utl::error FLW 36 "chain $index has no net at its first scan input"
  }
  set start [inst_center [lindex $insts 0]]
  set tail [lindex $units end]
  set end [unit_center $tail]
  lassign [order_by_leaf [lrange $units 0 end-1] $start $end $tail] order leaves changes
  lappend order $tail
  lappend all_units {*}$units

  set old_nets {}
  foreach inst $insts {
    lappend old_nets [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
  stitch $head $order
  foreach net [lsort -unique $old_nets] {
    drop_unloaded $net
  }

  set before [um [order_length $units $start $end]]
  set after [um [order_length $order $start $end]]
  puts [format "scan chain %s: %d flip-flops on %d leaves, wire %.1f um before and %.1f um after" \
          $index [llength $insts] $leaves $before $after]
  puts "scan chain $index: leaf changes by tree levels below the shared cell: [lsort -integer -stride 2 $changes]"
  lappend reordered [dict create name $index scan_in [dict get $chain scan_in] scan_out [dict get $chain scan_out] \
                       length [llength $insts] wire $after elements [unit_elements $order]]
}
check_stitched $all_units
write_chains [file join $results 4_1_scan_chains.txt] $reordered
