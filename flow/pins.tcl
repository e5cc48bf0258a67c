source [file join $::env(FLOW_DIR) common.tcl]

load_stage 2_3_pdn

source [file join $flow_dir $level pins.tcl]

save_stage 2_4_pins
