# head logic
# The dQ accumulator, the drain and the head's other units are held west of the banks while
# the cells are first spread. Left free, the placer drew them out along the band, half way to
# the engines that feed them, and the drain's outputs crossed the tile to the west edge.
# Synthesis leaves names only on registers, so each gate joins the side that most of its
# neighbours take, in a few rounds over the nets.
set head_units {u_dq_accum u_drain u_context u_sequencer u_reg_file u_reg_port u_bist u_broadcast
  u_core_reset u_reg_clock_mux}
set head_pattern "^\\\\?([join $head_units |])\[./\]"

set side {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [regexp {[./]} $name]} {
    dict set side $name [expr {[regexp $head_pattern $name] ? "head" : "other"}]
  }
}

# signal nets of up to 40 pins, with a vote for the head from each port
set net_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
    continue
  }
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]
  }
  lappend net_pins [llength [$net getBTerms]] $names
}

for {set round 0} {$round < 30} {incr round} {
  set votes {}
  foreach {ports names} $net_pins {
    set head $ports
    set other 0
    foreach name $names {
      if {[dict exists $side $name]} {
        if {[dict get $side $name] eq "head"} {
          incr head
        } else {
          incr other
        }
      }
    }
    if {$head + $other == 0} {
      continue
    }
    foreach name $names {
      if {![dict exists $side $name]} {
        dict incr votes $name [expr {$head - $other}]
      }
    }
  }
  if {[dict size $votes] == 0} {
    break
  }
  dict for {name margin} $votes {
    dict set side $name [expr {$margin >= 0 ? "head" : "other"}]
  }
}

# the region west of the banks, full height
set banks [find_macros fakeram_256x64 {g_bank\\?\[[0-9]}]
set head_east [um [[[lindex $banks 0] getBBox] xMin]]
lassign [core_box] x0 y0 x1 y1
set region [odb::dbRegion_create $block head]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $head_east] [dbu $y1]
set group [odb::dbGroup_create $region head]
set members 0
dict for {name choice} $side {
  set inst [$block findInst $name]
  if {$choice eq "head" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    $group addInst $inst
    incr members
  }
}
puts "head group: $members cells west of x = $head_east um, after $round rounds"
