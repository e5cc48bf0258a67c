source [file join $::env(FLOW_DIR) common.tcl]

load_stage 2_1_floorplan

# scan flip-flops
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of its size and threshold. Both have QN only,
# so the logic keeps its polarity and the chains will invert from flop to flop. Flops with an
# asynchronous set or reset have no scan twin and stay as they are. SE goes to scan_en. Until
# the chains are stitched after global placement, SI reads the flop's own QN, so that every
# scan input is timed and no input floats.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  if {[regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge size flavour]} {
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output ne "NULL"} {
      [$inst findITerm SI] connect $output
    }
    incr swapped
  } elseif {![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    lappend kept "[$inst getName] [$master getName]"
  }
}

puts "scan swap: $swapped flip-flops swapped, [llength $kept] sequential cells kept"
foreach line $kept {
  puts "  kept $line"
}

report_utilization
save_stage 2_2_scan
