set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set supply 0.7
set activity $::env(ACTIVITY)
set limit_pct $::env(LIMIT_PCT)

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
# the engine's abstract with stubs for supply pins, and its power windows (scripts/power/supply_abstract.py)
read_lef $::env(ENGINE_SUPPLY_LEF)
# The first Liberty file sets the units of every later command, so a cell library (ps, fF)
# is read before the fakeram (ns, pF).
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_*]] {
    if {![string match *SRAM* $file]} {
        read_liberty $file
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(ENGINE_LIB)
read_def $::env(TILE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units_per_micron [$tech getDbUnitsPerMicron]

# wire resistance
source $platform/setRC.tcl
# The kit leaves M8 and M9 without resistance, which stops the solver. These values are the
# kit's extraction rules at minimum width, per um of length like the lines above.
set_layer_rc -layer M8 -resistance 0.00844656
set_layer_rc -layer M9 -resistance 0.00889465
puts "note: ohm per square [join [lmap name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    format "%s %.3f" $name [[$tech findLayer $name] getResistance]
}] {, }]"

# clocks and activity
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/tile.sdc
set_propagated_clock [all_clocks]
set_power_activity -global -activity $activity -duty 0.5
estimate_parasitics -placement

# engine power windows
# Each engine's current enters over its M5 straps, split among power windows: macros of
# their own that supply_abstract.py writes, each with the straps inside it and the power
# that the engine's instances draw there. They are placed over every engine in its
# orientation, joined to its supply nets, and given their power; the engine itself keeps
# only a stub of each supply pin and no power.
set windows {}
set file [open $::env(ENGINE_WINDOWS)]
gets $file header
if {$header ne "window\tx\ty\twidth\theight\tpower_mw"} {
    fail "unread window table $::env(ENGINE_WINDOWS)"
}
while {[gets $file line] >= 0} {
    lappend windows [split $line \t]
}
close $file
set window_mw 0.0
foreach window $windows {
    set window_mw [expr {$window_mw + [lindex $window 5]}]
}
if {abs($window_mw - $::env(ENGINE_MW)) > 1e-3 * $::env(ENGINE_MW)} {
    fail "the windows hold $window_mw mW, an engine $::env(ENGINE_MW) mW"
}
set window_power [dict create]
set engine_master [[ord::get_db] findMaster atb_engine]
set engine_height [expr {[$engine_master getHeight] / double($units_per_micron)}]
foreach engine [$block getInsts] {
    if {[[$engine getMaster] getName] ne "atb_engine"} {
        continue
    }
    set orient [$engine getOrient]
    set box [$engine getBBox]
    set x0 [expr {[$box xMin] / double($units_per_micron)}]
    set y0 [expr {[$box yMin] / double($units_per_micron)}]
    foreach window $windows {
        lassign $window name wx wy width height power_mw
        switch $orient {
            R0 {set ly [expr {$y0 + $wy}]}
            MX {set ly [expr {$y0 + $engine_height - $wy - $height}]}
            default {fail "[$engine getName] stands in $orient, for which no windows are placed"}
        }
        set lx [expr {$x0 + $wx}]
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            fail "no window macro $name"
        }
        set inst [odb::dbInst_create $block $master [$engine getName]_$name]
        $inst setOrient $orient
        $inst setLocation [expr {round($lx * $units_per_micron)}] [expr {round($ly * $units_per_micron)}]
        $inst setPlacementStatus FIRM
        set placed [$inst getBBox]
        if {abs([$placed xMin] - round($lx * $units_per_micron)) > 1
            || abs([$placed yMin] - round($ly * $units_per_micron)) > 1} {
            fail "window [$inst getName] is not where it was put"
        }
        foreach pin {VDD VSS} {
            [$inst findITerm $pin] connect [$block findNet $pin]
        }
        dict set window_power [$inst getName] $power_mw
    }
}

# macro power
set macro_mw [dict create atb_engine 0.0 fakeram_256x64 $::env(BANK_MW)]
set counts [dict create atb_engine 0 fakeram_256x64 0]
set macros [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $window_power [$inst getName]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $window_power [$inst getName]] * 1e-3}]
        dict set macros [$inst getName] $master
        continue
    }
    if {![dict exists $macro_mw $master]} {
        fail "macro [$inst getName] ($master) has no power figure"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    dict incr counts $master
    dict set macros [$inst getName] $master
}
dict for {master count} $counts {
    if {!$count} {
        fail "no $master in the layout"
    }
    puts [format "note: %d %s at %.3f mW each" $count $master [expr {$master eq "atb_engine" ? $::env(ENGINE_MW) : [dict get $macro_mw $master]}]]
}

# power of the tile
# the standard-cell groups of the timer's report; the macros carry the figures set above
utl::teeStringBegin
report_power -digits 6
set text [utl::teeStringEnd]
set cells_mw 0.0
foreach group {Sequential Combinational Clock} {
    if {![regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts] || ![string is double -strict $watts]} {
        fail "no $group row in the power report"
    }
    set cells_mw [expr {$cells_mw + $watts * 1e3}]
}
set engines_mw [expr {[dict get $counts atb_engine] * $::env(ENGINE_MW)}]
set banks_mw [expr {[dict get $counts fakeram_256x64] * $::env(BANK_MW)}]
set tile_mw [expr {$cells_mw + $engines_mw + $banks_mw}]
set power_line [format "power %.1f mW: top-level cells %.1f mW, %d engines %.1f mW, %d dQ banks %.1f mW" $tile_mw \
    $cells_mw [dict get $counts atb_engine] $engines_mw [dict get $counts fakeram_256x64] $banks_mw]
puts "note: $power_line"

# feed points
# The solver takes any point to the nearest node of the net, so a point off the net's wires
# would pass unnoticed. Each one is checked against the layout here.
set feeds [dict create]
set file [open $::env(FEED_POINTS)]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] net layer x y
    dict lappend feeds $net [list $layer $x $y]
}
close $file
set misplaced {}
dict for {net points} $feeds {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
        fail "no net $net in the layout"
    }
    set volts [expr {[$db_net getSigType] eq "GROUND" ? 0 : $supply}]
    dict set net_volts $net $volts
    set wires [dict create]
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend wires [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    # the solver feeds a net on its highest layer only
    set top ""
    foreach name [dict keys $wires] {
        if {$top eq "" || [[$tech findLayer $name] getRoutingLevel] > [[$tech findLayer $top] getRoutingLevel]} {
            set top $name
        }
    }
    set vsrc [open $out/$net.vsrc w]
    set off_wire 0
    set farthest 0.0
    foreach point $points {
        lassign $point layer x y
        set px [expr {round($x * $units_per_micron)}]
        set py [expr {round($y * $units_per_micron)}]
        set nearest Inf
        foreach box [expr {$layer eq $top ? [dict get $wires $layer] : {}}] {
            lassign $box x0 y0 x1 y1
            set dx [expr {max($x0 - $px, $px - $x1, 0)}]
            set dy [expr {max($y0 - $py, $py - $y1, 0)}]
            set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
        if {$nearest > 0} {
            incr off_wire
            set farthest [expr {max($farthest, $nearest / $units_per_micron)}]
        }
        # a feed is as wide as the M9 straps
        puts $vsrc "$x,$y,1.6,$volts"
    }
    close $vsrc
    if {$off_wire} {
        lappend misplaced [format "%d of %d %s feed points are off the net's own %s wires (up to %.3f um)" \
            $off_wire [llength $points] $net $top $farthest]
    }
}

# analysis
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
# the solver states the size of its matrix only as a debug line, and the feed nodes add to it
set_debug_level PSM stats 1
set results {}
set hotspots {}
set problems $misplaced
foreach net {VDD VSS} {
    if {![dict exists $feeds $net]} {
        fail "no feed points for $net"
    }
    utl::teeStringBegin
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
    set text [utl::teeStringEnd]
    if {![regexp {Reading location of sources} $text]
        || ![regexp {Nodes in all nodes: (\d+)} $text -> grid_nodes]
        || ![regexp {Nodes in matrix: (\d+)} $text -> matrix_nodes]
        || ![regexp {Total power\s*: (\S+) W} $text -> watts]
        || ![regexp {Worstcase IR drop\s*: (\S+) V} $text -> drop]} {
        fail "no IR report for $net"
    }
    set feed_nodes [expr {$matrix_nodes - $grid_nodes}]
    if {$feed_nodes < [llength [dict get $feeds $net]]} {
        fail "$net: $feed_nodes feed nodes in the grid for [llength [dict get $feeds $net]] feed points"
    }
    set drop_mv [expr {abs($drop) * 1e3}]
    set drop_pct [expr {100 * abs($drop) / $supply}]
    set current_ma [expr {$watts / $supply * 1e3}]
    # the solver prints its total to three digits
    if {abs($watts * 1e3 - $tile_mw) > 0.01 * $tile_mw} {
        lappend problems [format "%s: the solver's total of %.1f mW differs from the power of the tile, %.1f mW" \
            $net [expr {$watts * 1e3}] $tile_mw]
    }
    lappend results [format "%-4s %6d %6d %10.1f %9.2f %8.3f" $net [llength [dict get $feeds $net]] \
        $feed_nodes $current_ma $drop_mv $drop_pct]
    puts [format "result %s drop %.2f mV %.3f %% current %.1f mA feed points %d feed nodes %d" $net $drop_mv \
        $drop_pct $current_ma [llength [dict get $feeds $net]] $feed_nodes]
    if {$drop_pct > $limit_pct} {
        lappend problems [format "%s drops %.3f %% of %.2f V, above %s %%" $net $drop_pct $supply $limit_pct]
    }

    # worst macro and standard cell
    set file [open $out/$net.voltage.csv]
    gets $file
    set worst [dict create macro {"" 0 0 -1} cell {"" 0 0 -1}]
    while {[gets $file line] >= 0} {
        lassign [split $line ,] name - - x y volts
        set kind [expr {[dict exists $macros $name] ? "macro" : "cell"}]
        set cell_drop [expr {abs($volts - [dict get $net_volts $net])}]
        if {$cell_drop > [lindex [dict get $worst $kind] 3]} {
            dict set worst $kind [list [string map {\\ {}} $name] $x $y $cell_drop]
        }
    }
    close $file
    dict for {kind found} $worst {
        lassign $found name x y cell_drop
        lappend hotspots [format "%s worst %s %s at (%.2f, %.2f) um, %.2f mV" $net $kind $name $x $y \
            [expr {$cell_drop * 1e3}]]
    }
}

# report
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set report [open $out/report.txt w]
puts $report "static IR drop of the top of [$block getName], TT at $supply V"
puts $report "layout $::env(TILE_DEF)"
puts $report [format "engines %.3f mW each (from %s), dQ banks %.3f mW each" $::env(ENGINE_MW) \
    $::env(ENGINE_REPORT) $::env(BANK_MW)]
puts $report "the solver shares a macro's current among the grid nodes under its supply shapes"
puts $report "engine current: over its $::env(SUPPLY_LAYER) straps only, as in the engine's own IR check (abstract $::env(ENGINE_LEF)),"
puts $report "  in $::env(SUPPLY_WINDOWS) windows of its own power, by its placement ($::env(ENGINE_DEF)) and its instances' power"
puts $report "  ($::env(ENGINE_POWER)); the busiest window draws $::env(SUPPLY_PEAK) times the mean window's power"
puts $report "cells at activity $activity and duty 0.5, clock nets at their clock's, placement-estimated wires"
puts $report "feed points from power.sources in $::env(TILE_CONFIG), as 1.6 um squares"
puts $report ""
puts $report $power_line
puts $report ""
puts $report "net  points  nodes  current_mA  drop_mV  drop_pct"
foreach line $results {
    puts $report $line
}
puts $report "limit $limit_pct % of the supply"
foreach line $hotspots {
    puts $report $line
}
foreach line $problems {
    puts $report "FAIL $line"
    puts "FAIL $line"
}
puts $report $verdict
close $report
puts $verdict
