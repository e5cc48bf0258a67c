source [file join $::env(FLOW_DIR) common.tcl]

load_stage 2_2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps, rails and macro connections of the level
source [file join $flow_dir $level grid.tcl]
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [file join $reports 2_3_pdn_$net.rpt]
}
save_stage 2_3_pdn
