# mirid_dpa after global placement: the strip's two scan chains
# The RTL already runs scan_in[7:0] up the tile columns to scan_out[7:0]. The top's own flops
# take scan_in[8] (west half) and scan_in[9] (east half), each chain running south to north
# and turning at every row, with a buffer at each port.
source $::env(PROJECT_FLOW)/lib/scan.tcl

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set placed {}
foreach inst [scan_flops] {
  lassign [$inst getLocation] x y
  lappend placed [list $inst $x $y]
}
set placed [lsort -integer -index 1 $placed]
set half [expr {[llength $placed] / 2}]

foreach chain {8 9} flops [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
  set ordered {}
  foreach entry $flops {
    lassign $entry inst x y
    set row [expr {$y / $row_height}]
    lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

  # chain input
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $input_net
  }
  set buffer [scan_port_buffer "scan_input$chain" $master $input_port]
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
  [$buffer findITerm Y] connect $previous

  # flops
  foreach entry $ordered {
    set pin [[lindex $entry 0] findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[[lindex $entry 0] findITerm QN] getNet]
  }

  # chain output, in place of the tie that the RTL drives it with
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output_port getNet]
  $output_port disconnect
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }
  set buffer [scan_port_buffer "scan_output$chain" $master $output_port]
  [$buffer findITerm A] connect $previous
  set output_net [odb::dbNet_create $block "scan_chain${chain}_out"]
  [$buffer findITerm Y] connect $output_net
  $output_port connect $output_net

  utl::info FLW 965 "Stitched chain $chain of [llength $ordered] flops."
}

