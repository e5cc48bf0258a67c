# engine chain lengths, from the engine's own stitch
set engine_lengths {}
set file [open [file join $results .. engine 3_2_scan_chains.txt]]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "chain"} {
    dict set engine_lengths [lindex $line 1] [lindex $line 4]
  }
}
close $file
puts "scan: engine chains of [dict get $engine_lengths 0] and [dict get $engine_lengths 1] flip-flops"

# register-port flops
# They run on clk_reg, so none may stand at either end of a spine segment: after scan_in or
# an engine's scan output the hop would cross from clk on a path that is cut, and before an
# engine the lockup latch would take clk_reg. They follow the segment's first clk flop.
proc register_port_unit {unit} {
  foreach inst $unit {
    if {[string match {u_reg_port.*} [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# tail flop of each chain
# In func mode the scan outputs keep the port budget of every other output, and an east
# engine's last flop is too far from the west edge for it. Each chain therefore ends on a
# single spine flop near its scan_out pin, after the engine.
set tails {}
set group_units $units
for {set chain 0} {$chain < 16} {incr chain} {
  set pin [term_center [$block findBTerm "scan_out\[$chain\]"]]
  set best {}
  set best_distance -1
  foreach unit $group_units {
    if {[llength $unit] != 1 || [register_port_unit $unit]} {
      continue
    }
    set gap [distance [unit_center $unit] $pin]
    if {$best_distance < 0 || $gap < $best_distance} {
      set best $unit
      set best_distance $gap
    }
  }
  lappend tails $best
  set group_units [lsearch -all -inline -not -exact $group_units $best]
}

# spine share of each chain
# Chain k takes engine k/2's chain k mod 2 and its tail flop. The spine's other flops are
# shared so that the sixteen totals differ by one at most.
set spine [expr {[unit_size $group_units] + 16}]
set total [expr {$spine + 8 * ([dict get $engine_lengths 0] + [dict get $engine_lengths 1])}]
set target [expr {double($total) / 16}]
set shares {}
set fractions {}
for {set chain 0} {$chain < 16} {incr chain} {
  set wanted [expr {$target - [dict get $engine_lengths [expr {$chain % 2}]] - 1}]
  lappend shares [expr {int(floor($wanted))}]
  lappend fractions [list $chain [expr {$wanted - floor($wanted)}]]
}
set missing [expr {$spine - 16 - [tcl::mathop::+ {*}$shares]}]
foreach item [lrange [lsort -real -decreasing -index 1 $fractions] 0 [expr {$missing - 1}]] {
  lset shares [lindex $item 0] [expr {[lindex $shares [lindex $item 0]] + 1}]
}

# groups by place
# The spine's flops are cut by x into four groups, one for each pair of engines from the
# west, then each group by y into the north engine's half and the south engine's half, then
# each half by x into its two chains. Units never split, so a share can be one off.
proc share_sum {shares first count} {
  return [tcl::mathop::+ {*}[lrange $shares $first [expr {$first + $count - 1}]]]
}

set groups {}
set rest $group_units
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [split_units $rest [share_sum $shares [expr {4 * $pair}] 4] 0] pair_units rest
  lassign [split_units $pair_units [share_sum $shares [expr {4 * $pair + 2}] 2] 1] south north
  foreach half [list $north $south] first [list [expr {4 * $pair}] [expr {4 * $pair + 2}]] {
    lassign [split_units $half [lindex $shares $first] 0] west east
    lappend groups $west $east
  }
}

set lockup [[ord::get_db] findMaster DLLx1_$cell_suffix]
for {set chain 0} {$chain < 16} {incr chain} {
  set group [lindex $groups $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set engine [$block findInst u_engine_[expr {$chain / 2}]]
  set inner [expr {$chain % 2}]
  set engine_in [$engine findITerm "scan_in\[$inner\]"]
  set start [term_center $scan_in]
  set end [term_center $engine_in]
  set order [serpentine $group $start $end]
  set port_units {}
  set core_units {}
  foreach unit $order {
    if {[register_port_unit $unit]} {
      lappend port_units $unit
    } else {
      lappend core_units $unit
    }
  }
  if {[llength $port_units] && [llength $core_units] < 2} {
    utl::error FLW 37 "chain $chain has register-port flops but [llength $core_units] other units"
  }
  set order [list {*}[lrange $core_units 0 0] {*}$port_units {*}[lrange $core_units 1 end]]

  # the RTL joins scan_in straight to the engine
  if {[$engine_in getNet] ne "NULL"} {
    disconnect $engine_in
  }
  set last [stitch [$scan_in getNet] $order]

  # lockup latch
  # The engine's flops are clocked later than the spine's by the engine's own tree. A latch
  # open while clk is low, on the clock of the spine flop before it, gives the crossing half a
  # shift cycle of hold margin.
  set elements [unit_elements $order]
  if {[llength $order]} {
    set final [lindex $order end end]
    set latch [odb::dbInst_create $block $lockup scan_lockup_$chain]
    [$latch findITerm D] connect $last
    [$latch findITerm CLK] connect [[$final findITerm CLK] getNet]
    set last [new_net $block scan_lockup_q_$chain]
    [$latch findITerm Q] connect $last
    place_near $latch [inst_center $final]
    lappend elements "latch scan_lockup_$chain"
  }
  $engine_in connect $last

  # engine to tail flop to scan_out
  # Every load of the engine's scan output moves to the tail flop's output, which then
  # drives the port, directly or through the port buffer.
  set tail [lindex $tails $chain]
  set engine_out [$engine findITerm "scan_out\[$inner\]"]
  set out_net [$engine_out getNet]
  set tail_out [output_net [lindex $tail 0] QN]
  foreach load [net_loads $out_net] {
    $load disconnect
    $load connect $tail_out
  }
  foreach port [$out_net getBTerms] {
    $port connect $tail_out
  }
  $engine_out disconnect
  odb::dbNet_destroy $out_net
  set engine_net [new_net $block scan_engine_out_$chain]
  $engine_out connect $engine_net
  stitch $engine_net [list $tail]

  set length [expr {[unit_size $order] + [dict get $engine_lengths $inner] + 1}]
  lappend elements "partition [$engine getName] $inner [dict get $engine_lengths $inner]"
  lappend elements {*}[unit_elements [list $tail]]
  lappend chains [dict create name $chain scan_in [$scan_in getName] scan_out [$scan_out getName] \
                    length $length flops [expr {[unit_size $order] + 1}] \
                    wire [um [order_length $order $start $end]] elements $elements]
}
