set design $env(DESIGN_NAME)
set netlist $env(NETLIST)
set reports $env(REPORTS_DIR)
file mkdir $reports

set_thread_count $env(SYNTH_THREADS)

# standard cells first, since the first library sets the units
foreach lib [concat $env(SLOW_LIB_FILES) $env(MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)

foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(MACRO_LEFS)] {
  read_lef $lef
}
source $env(SETRC_TCL)

# sources
set blackboxes {}
foreach box $env(BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
read_rtl -top $design {*}$blackboxes {*}$env(RTL_FILES)

# registers as written
# Registers keep their names and polarity and are neither merged nor dropped when constant,
# so the RTL check and the scan swap find every flop of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# clock gates
# Gates instantiated in the RTL stay. Inference adds ICGx1 where an enable serves enough bits.
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R -min_bits 8

# constraints of the functional mode
set mode func
set env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -effort medium -stages $env(STAGES_DIR)

report_results > $reports/1_synth_results.rpt
report_cell_usage > $reports/1_synth_cells.rpt
report_estimate -path_count 4 > $reports/1_synth_paths.rpt
write_register_record $reports/1_synth_registers.tsv
write_netlist $netlist
