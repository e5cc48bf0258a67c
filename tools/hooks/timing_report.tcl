# failing ends by register, with the share of logic, wire and skew in each
report_failing_paths -format tsv -slack_max 0 -file [file join $::reports 3_4_timing_$::mode.failing.tsv]
