source /opt/signoff/sdc.tcl

set mode func
foreach name {SIGNOFF_MODE MODE} {
    if {[info exists ::env($name)]} {
        set mode $::env($name)
        break
    }
}
set period [dict get {func 1111 bist 1111 shift 10000 capture 10000} $mode]
set functional [expr {$mode in {func bist}}]

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock, replaced by clk through the test clock multiplexer in scan modes
if {$functional} {
    create_clock -name clk_reg -period 10000 [get_ports clk_reg]
    set_clock_uncertainty -setup 300 [get_clocks clk_reg]
    set_clock_uncertainty -hold 8 [get_clocks clk_reg]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# test pins
set held [dict get {
    func    {test_mode 0 scan_en 0}
    bist    {test_mode 0 scan_en 0}
    shift   {test_mode 1 scan_en 1}
    capture {test_mode 1 scan_en 0}
} $mode]
# each mode holds scan and the test clock multiplexer, so only that mode's clocks and paths are timed
dict for {port value} $held { set_case_analysis $value [get_ports $port] }

# bist select
# A register write may change the select while the streams run, so func leaves the select and
# its band copies free and times them as data into the engines and the bank wrappers. bist
# holds the register and each band copy at 1, as the engine's bist mode holds its pin, and
# takes out only paths that func times as well.
if {$mode eq "bist"} {
    set select_cells {}
    foreach cell [get_cells -hierarchical {*bist_select* *u_band_*bist_mode*}] {
        if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            lappend select_cells $cell
        }
    }
    if {[llength $select_cells] != 9} {
        error "expected the bist select flip-flop and 8 band copies, found [llength $select_cells]"
    }
    foreach cell $select_cells {
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        set_case_analysis [expr {[string match *QN [get_full_name $pin]] ? 0 : 1}] $pin
    }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean arrival of each tree
proc port_budget {pattern clock delay} {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# streams
port_budget row_* clk 450
port_budget kv_* clk 560
port_budget drain_* clk 500
port_budget dq_* clk 560

# register port
set reg_budget 4000
if {$functional} {
    port_budget reg_* clk_reg $reg_budget
} else {
    port_budget reg_* clk $reg_budget
}

# scan and test
if {$functional} {
    port_budget {scan_* test_mode} clk 450
} else {
    port_budget {scan_* test_mode} clk 5000
}

# scan_in reaches nothing but the SI pin that starts its chain (scripts/scan_shift/check_chains
# fails otherwise), and scan_en is held low in these modes, so every scan flip-flop takes D.
# Without this, a chain that starts on a clk_reg flip-flop is timed as a crossing from clk.
if {$functional} {
    set_false_path -from [get_ports {scan_in[*]}]
}

# The engines' scan pins carry nothing but the chains (check_chains fails otherwise): each
# scan input is driven by a lockup latch alone, and each scan output reaches only the SI pin
# of the next flip-flop. Paths through them end on SI pins, which scan_en keeps unread here.
if {$functional} {
    set_false_path -through [get_pins {u_engine_*/scan_in[*] u_engine_*/scan_out[*]}]
}

# resets in scan
# the tester holds both resets high through shift and capture, so they keep the default budget
# and not the half period of the scan pins, which would leave the reset gate from rst_n to
# reg_rdata 700 ps
if {!$functional} {
    port_budget {rst_n rst_reg_n} clk 450
}

# resets
if {$functional} {
    set resets [get_ports {rst_n rst_reg_n}]

    # both resets assert asynchronously and release through two-flop synchronizers, so their
    # paths to the synchronizers and to the gated stream handshakes get one core period and
    # no hold check
    set_max_delay $period -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets
}

# register port crossings
if {$functional} {
    # the core acknowledge enters a two-flop synchronizer on clk_reg and the core read data
    # stays stable until the acknowledge falls, so both get one core period and no hold check
    set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

    # the forwarded request u_reg_port.core_req enters a two-flop synchronizer on clk; the
    # forwarded write, address and data are held from the edge at which it rises until the
    # next request, and the core takes them only on its synchronized request; the other
    # clk_reg flip-flops reach clk flip-flops only along the scan chains, on SI pins that
    # scan_en keeps unread here. So these paths get one core period and no hold check, and
    # the register-port inputs reach only clk_reg flip-flops.
    set_max_delay $period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
}
