# two chains, the west half of the flops and the east half
# Each runs from its scan_in pin to its scan_out pin, both on the spine edge. The chain whose
# pins lie further west takes the west half.
set ports {}
foreach index {0 1} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set middle [expr {([lindex [term_center $scan_in] 0] + [lindex [term_center $scan_out] 0]) / 2}]
  lappend ports [list $index $scan_in $scan_out $middle]
}
set ports [lsort -integer -index 3 $ports]

set total [unit_size $units]
set halves [split_units $units [expr {($total + 1) / 2}] 0]

foreach port $ports group $halves {
  lassign $port index scan_in scan_out
  set start [term_center $scan_in]
  set end [term_center $scan_out]
  set order [serpentine $group $start $end]

  set input [$scan_in getNet]
  if {$input eq "NULL"} {
    set input [new_net $block "scan_in\[$index\]"]
    $scan_in connect $input
  }
  set last [stitch $input $order]

  # scan_out has been tied low since synthesis
  set output [$scan_out getNet]
  set driver [net_driver $output]
  if {$driver ne {}} {
    set old [$driver getInst]
    $driver disconnect
    drop_cell $old
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_$cell_suffix] scan_out_buffer_$index]
  [$buffer findITerm A] connect $last
  [$buffer findITerm Y] connect $output
  place_near $buffer $end

  lappend chains [dict create name $index scan_in [$scan_in getName] scan_out [$scan_out getName] \
                    length [unit_size $order] flops [unit_size $order] \
                    wire [um [order_length $order $start $end]] elements [unit_elements $order]]
}
set chains [lsort -integer -index 1 $chains]
