set_thread_count 1

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_def $::env(DEF)

if {[llength [[ord::get_db_block] getInsts]] == 0} {
    error "$::env(DEF) has no instances"
}

write_verilog $::env(NETLIST)

# placement estimate
# Same wire models and layers as the flow's own placement reports, written out so that the
# flat session can read each level's parasitics by read_spef, as it does after extraction.
if {$::env(SPEF) ne ""} {
    source $::env(SETRC_TCL)
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
    estimate_parasitics -placement -spef_file $::env(SPEF)
    if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
        error "no parasitics were written to $::env(SPEF)"
    }
}
