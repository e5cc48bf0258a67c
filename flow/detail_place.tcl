source [file join $::env(FLOW_DIR) common.tcl]

read_libraries
read_db $::env(INPUT_DB)
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# every port gets its own buffer, so that no port meets logic directly
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_utilization
report_vt_share
save_stage 3_3_detail_place
