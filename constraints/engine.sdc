source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1111 bist 1111 shift 10000 capture 10000} $mode]

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# mode pins
set held [dict get {
    func    {test_mode 0 scan_en 0}
    bist    {test_mode 0 scan_en 0 bist_mode 1}
    shift   {test_mode 1 scan_en 1}
    capture {test_mode 1 scan_en 0}
} $mode]
# Each mode holds its test selects, so only that mode's paths are timed. A register write may
# change bist_mode while the engine runs, so func leaves it free and times it as data, and the
# func view carries its arcs. bist holds it at 1 and takes out only paths that func times too.
dict for {port value} $held { set_case_analysis $value [get_ports $port] }

# the top ties engine_id of each copy to its own constant, and the pins only feed
# the boundary flip-flops, so holding them at zero stands for every copy
set_case_analysis 0 [get_ports {engine_id[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# spine band, from the mean arrival of the engine tree
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.54 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.54 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
