source [file join [file dirname [info script]] load.tcl]

set margin $::env(SRAM_MARGIN)
set report [open $::env(REPORT) w]
set paths_file $::env(PATHS)
file delete $paths_file

# expected macros, as level:master
set expected {}
foreach entry [split $::env(SRAM_KINDS) ,] {
    lassign [split $entry :] level master
    dict set expected $level $master 1
}

# level of an instance: the block's for a name inside a copy, the top's otherwise
proc macro_level {name} {
    if {[level_of $name] eq "top"} {
        return $::env(TOP_LEVEL)
    }
    return $::env(BLOCK_LEVEL)
}

proc record {key pin slack} {
    global worst
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $pin]
    }
}

# Slack through a data pin is the worst path that ends there (inputs) or starts at the
# macro's clock and leaves by it (outputs). A pin at a constant, or an output that drives
# nothing, has no path and is skipped.
set worst {}
set instances {}
set unconstrained {}
set masters [lsort -unique [concat {*}[lmap {level kinds} $expected { dict keys $kinds }]]]
foreach cell [concat {*}[lmap master $masters { get_cells -hierarchical -quiet -filter "ref_name == $master" * }]] {
    set master [get_property $cell ref_name]
    set level [macro_level [get_full_name $cell]]
    if {![dict exists $expected $level $master]} {
        continue
    }
    dict incr instances "$level $master"
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {[get_property $pin is_clock] || $direction ni {input output}} {
            continue
        }
        if {[sta::pin_sim_logic_value $pin] ne "X"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[slack_text $slack] eq "none"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$direction eq "input" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend unconstrained [get_full_name $pin]
            }
            continue
        }
        record [list $level $master [expr {$direction eq "input" ? "to" : "from"}]] $pin $slack
    }
}

puts $report "$::env(TOP), mode $::env(MODE), $::env(CORNER) corner, margin $margin ps"
puts $report ""
puts $report [format "%-8s %-16s %5s %9s %9s  %s" level macro count to from "worst pin"]
set failed 0
dict for {level masters} $expected {
    foreach master [dict keys $masters] {
        set count [expr {[dict exists $instances "$level $master"] ? [dict get $instances "$level $master"] : 0}]
        set cells {}
        set least {}
        foreach side {to from} {
            set key [list $level $master $side]
            if {[dict exists $worst $key]} {
                lassign [dict get $worst $key] slack pin
                lappend cells [format %.1f $slack]
                if {$least eq "" || $slack < [lindex $least 0]} {
                    set least [list $slack $pin]
                }
            } else {
                lappend cells none
            }
        }
        if {$count == 0 || $least eq ""} {
            puts $report [format "%-8s %-16s %5d %9s %9s  %s" $level $master $count {*}$cells "no timed pin"]
            puts "FAIL no timed path at $master in the $level"
            set failed 1
            continue
        }
        lassign $least slack pin
        puts $report [format "%-8s %-16s %5d %9s %9s  %s" $level $master $count {*}$cells [get_full_name $pin]]
        puts [format "result %s %s %d %s %s %.1f" $level $master $count {*}$cells $slack]
        if {$slack < $margin} {
            puts [format "FAIL %s in the %s: %.1f ps at %s, below %s ps" $master $level $slack [get_full_name $pin] $margin]
            set failed 1
        }
        report_checks -path_delay max -through $pin -fields {slew cap fanout} -digits 1 >> $paths_file
    }
}
puts $report ""

if {[llength $unconstrained]} {
    puts $report "unconstrained macro pins: [llength $unconstrained]"
    foreach name [lrange [lsort $unconstrained] 0 19] {
        puts $report "  $name"
    }
    puts "FAIL [llength $unconstrained] macro pins have paths but no constraint, for example [lindex $unconstrained 0]"
    set failed 1
}
close $report

if {$failed} {
    exit 1
}
