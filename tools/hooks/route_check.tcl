# opens, dead ends and rings by metal alone
set wiring_faults [check_wiring]
puts "wiring faults: $wiring_faults"
