set platform $::env(FLOW_HOME)/platforms/asap7
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "tile"}]
set corner $::env(CORNER)
set design_file $::env(INPUT)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc"}]
set abstract [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "build/engine/abstract"}]
set corner_tag [dict get {slow SS fast FF} $corner]
set ::env(SIGNOFF_MODE) capture

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach name {fakeram7_128x64 fakeram7_64x256 fakeram_256x64} {
    read_lef $platform/lef/$name.lef
    read_liberty $platform/lib/NLDM/$name.lib
}
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner_tag}_nldm_*] {
    if {![string match *SRAM* $file]} {
        read_liberty $file
    }
}
if {$level eq "tile" && [file exists $abstract/atb_engine.lef]} {
    read_lef $abstract/atb_engine.lef
    read_liberty $abstract/atb_engine_$corner.lib
}

# design
# A routed layout is timed on the extracted wires written beside it, since estimates from
# placement let the slew run away on long nets at the fast corner.
set extracted [file rootname $design_file].spef
if {[string match *.def $design_file]} {
    read_def $design_file
    if {[file exists $extracted]} {
        read_spef $extracted
        puts "parasitics: $extracted"
        # reading the SPEF sets its own units (ns, pF), and the SDC is in ps and fF
        set_cmd_units -time ps -capacitance fF
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        puts "note: placement-estimated wires"
    }
} else {
    read_verilog $design_file
    link_design [dict get {tile atb_tile engine atb_engine} $level]
    puts "note: a netlist without placement, so wires are not counted"
}

# A built tree is timed as built, before the tree the clocks stay ideal. The SDC's port
# budgets follow the tree only if it is marked built before they are read.
set clock_net [get_nets clk]
set sinks [llength [get_pins -of_objects $clock_net -filter "direction == input"]]
set tree [expr {$sinks <= 64}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$tree} {
    set_propagated_clock [all_clocks]
    puts "clock tree: propagated"
} else {
    puts "note: clk reaches $sinks pins without a tree, so latencies are ideal"
}

set failures 0
proc verdict {ok label text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}]  $label: $text"
    if {!$ok} {
        incr ::failures
    }
}

# The worst slack of the paths that start at a set of flip-flops, read at their output pins:
# every such path leaves through an output pin, and every path through one starts at its
# flip-flop. A path search filtered by -from propagates the arrivals of the filter again and
# did not end in hours for some register-port flip-flops (run R14), so it is not used here.
proc worst_out_of {cells side} {
    set property [dict get {max slack_max min slack_min} $side]
    set slack ""
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set value [get_property $pin $property]
            if {![string is double -strict $value]} {
                error "no $property on [get_full_name $pin]: '$value'"
            }
            # an output pin on no constrained path reads as an infinite slack
            if {abs($value) < 1e20 && ($slack eq "" || $value < $slack)} {
                set slack $value
            }
        }
    }
    return $slack
}

proc worst {paths} {
    set slack ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# whole level
foreach side {max min} {
    set slack [worst [find_timing_paths -path_delay $side -group_path_count 1]]
    set label [dict get {max setup min hold} $side]
    verdict [expr {$slack ne "" && $slack >= 0}] "$label $corner" "worst slack [expr {$slack eq "" ? "none" : [format %.1f $slack]}] ps"
    report_checks -path_delay $side -format full_clock_expanded -digits 1
}

# register port flip-flops behind the test clock multiplexer
proc loads {net} {
    get_pins -quiet -of_objects $net -filter "direction == input"
}

proc passes {cell} {
    regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]
}

proc output_net {cell} {
    get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

if {$level eq "tile"} {
    set muxes {}
    set nets [list [get_nets clk_reg]]
    while {[llength $nets] && ![llength $muxes]} {
        set next {}
        foreach net $nets {
            foreach pin [loads $net] {
                set cell [get_cells -of_objects $pin]
                if {[string match AO22* [get_property $cell ref_name]]} {
                    lappend muxes $cell
                } elseif {[passes $cell]} {
                    lappend next [output_net $cell]
                }
            }
        }
        set nets $next
    }
    verdict [expr {[llength $muxes] == 1}] "test clock multiplexer" "[llength $muxes] found after clk_reg"

    set flops {}
    set clock_pins {}
    set nets [lmap cell $muxes { output_net $cell }]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [loads $net] {
                set cell [get_cells -of_objects $pin]
                if {[passes $cell]} {
                    lappend next [output_net $cell]
                } elseif {[regexp {^(DFF|SDF|ASYNC)} [get_property $cell ref_name]]} {
                    lappend flops $cell
                    lappend clock_pins $pin
                }
            }
        }
        set nets $next
    }
    verdict [expr {[llength $flops] > 0}] "register port flip-flops" "[llength $flops] clocked through the multiplexer"
    set unclocked 0
    foreach pin $clock_pins {
        if {![llength [get_property $pin clocks]]} {
            incr unclocked
        }
    }
    verdict [expr {$unclocked == 0}] "register port clock" "$unclocked of [llength $clock_pins] clock pins without clk"
    if {[llength $flops]} {
        foreach side {max min} {
            set label [dict get {max setup min hold} $side]
            set into [worst [find_timing_paths -path_delay $side -to $flops -group_path_count 1]]
            set from [worst_out_of $flops $side]
            foreach {direction slack} [list into $into "out of" $from] {
                verdict [expr {$slack ne "" && $slack >= 0}] "$label $corner $direction register port" \
                    "worst slack [expr {$slack eq "" ? "none" : [format %.1f $slack]}] ps"
            }
        }
        report_checks -path_delay min -to $flops -format full_clock_expanded -digits 1
    }
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
