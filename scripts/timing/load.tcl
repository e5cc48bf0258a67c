proc env_list {name} {
    return [split $::env($name) :]
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# libraries and netlists
foreach lib [env_list LIBERTY] {
    read_liberty $lib
}
foreach netlist [env_list NETLISTS] {
    read_verilog $netlist
}
link_design $::env(TOP)

# parasitics of the top and of each block copy
read_spef $::env(TOP_SPEF)
set block_copies {}
if {[info exists ::env(BLOCK)]} {
    set block_copies [get_cells -quiet -filter "ref_name == $::env(BLOCK)" *]
    if {[llength $block_copies] != $::env(BLOCK_COPIES)} {
        fail "found [llength $block_copies] copies of $::env(BLOCK), expected $::env(BLOCK_COPIES)"
    }
    foreach copy $block_copies {
        read_spef -path [get_full_name $copy] $::env(BLOCK_SPEF)
    }
}

# A SPEF of the wrong level or copy leaves most drivers bare, with warnings only.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot read the parasitic annotation: $annotation"
}
set leaf_cells [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]
if {$leaf_cells == 0 || $unannotated > 0.01 * $leaf_cells} {
    fail "$unannotated drivers of $leaf_cells cells have no parasitics"
}

# constraints of the mode
# The SDC's port budgets take the mean clock arrival only once the tree is marked built.
set ::env(SIGNOFF_MODE) $::env(MODE)
if {$::env(CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}
if {[llength [all_clocks]] == 0} {
    fail "the constraints define no clock in mode $::env(MODE)"
}

# clock gates held open
# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1, so every register
# behind it goes untimed (in shift mode, where test_mode opens the gates). Those pins are set
# to X, which lets the edge through, and their own gating checks are left out below.
set released {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
            lappend released $pin
        }
    }
}
if {[llength $released]} {
    set_logic_dc $released
}
set released_names [lmap pin $released { get_full_name $pin }]

# items of one check_setup check, without the released gate pins, which have no arrival
proc setup_items {check} {
    with_output_to_variable text "check_setup -verbose $check"
    set items {}
    foreach line [split $text \n] {
        set item [string trim $line]
        if {[regexp {^\s} $line] && $item ne "" && $item ni $::released_names} {
            lappend items $item
        }
    }
    return $items
}

# inputs without an input delay that would reach a timed end with one
# A reset bounded by set_max_delay has slack already, and a clock port that case analysis
# stops at the test clock multiplexer still reaches nothing once it has a delay.
proc open_inputs {} {
    set ports {}
    foreach name [setup_items -no_input_delay] {
        set port [get_ports $name]
        if {[slack_text [get_property $port slack_max]] eq "none"} {
            lappend ports $port
        }
    }
    if {![llength $ports]} {
        return {}
    }
    set_input_delay 0 -clock [lindex [all_clocks] 0] $ports
    set open {}
    foreach port $ports {
        if {[slack_text [get_property $port slack_max]] ne "none"} {
            lappend open [get_full_name $port]
        }
    }
    unset_input_delay -clock [lindex [all_clocks] 0] $ports
    return $open
}

proc level_of {name} {
    foreach copy $::block_copies {
        set prefix [get_full_name $copy]/
        if {[string first $prefix $name] == 0} {
            return [get_full_name $copy]
        }
    }
    return top
}

proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.1f $value]
}
