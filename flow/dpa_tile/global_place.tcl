# dpa_tile after global placement: S3 cells into their bit slices, then the scan chains
source $::env(PROJECT_FLOW)/dpa_tile/geometry.tcl
source $::env(PROJECT_FLOW)/dpa_tile/slices.tcl
source $::env(PROJECT_FLOW)/lib/scan.tcl
source $::env(PROJECT_FLOW)/lib/spares.tcl

# S3 cells into their slices
# The placer sees the fixed bin flops but not the slices, and leaves some adder and register cells
# a few slices away or in the next column. A cell below or above its slice moves straight into it.
# Cells beside the column are packed in from the near edge, nearest first, one cell width apart.
# Clamping them all to the edge piles them up there, and the legalizer pushes half of them out again.
set block [ord::get_db_block]
set geometry [tile_geometry]
set units [dict get $geometry units]
set beside {}
set moved 0
set distance 0.0
dict for {inst where} [slice_cells $block] {
  lassign [slice_box $geometry {*}$where] west south east north
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set new_y [expr {min(max($y, $south), $north - [[$inst getMaster] getHeight])}]
  set new_x [expr {min(max($x, $west), $east - $width)}]
  if {$new_x != $x} {
    set side [expr {$x < $west ? "west" : "east"}]
    dict lappend beside [list {*}$where $side] [list $inst [expr {abs($new_x - $x)}] $new_y]
  } elseif {$new_y != $y} {
    $inst setLocation $x $new_y
    incr moved
    set distance [expr {$distance + abs($new_y - $y) / double($units)}]
  }
}
dict for {key entries} $beside {
  lassign $key lane bit side
  lassign [slice_box $geometry $lane $bit] west south east north
  set offset 0
  foreach entry [lsort -integer -index 1 $entries] {
    lassign $entry inst gap new_y
    set width [[$inst getMaster] getWidth]
    set new_x [expr {$side eq "west" ? min($west + $offset, $east - $width) : max($east - $offset - $width, $west)}]
    lassign [$inst getLocation] x y
    $inst setLocation $new_x $new_y
    set offset [expr {$offset + $width}]
    incr moved
    set distance [expr {$distance + (abs($new_x - $x) + abs($new_y - $y)) / double($units)}]
  }
}
utl::info FLW 935 [format "Moved %d S3 cells into their slices, %.0f um in all." $moved $distance]
estimate_parasitics -placement

scan_stitch scan_in scan_out 4 $::env(SCAN_PORT_BUFFER)

# Spare clusters on a grid over the logic, after the chains so that none joins one. The grid's reach
# is 2.5 um inside the 15 um that the specification allows, for the rows and flops that a cluster
# has to step around.
set west {}
set south {}
set east {}
set north {}
foreach inst [spare_logic_cells $block] {
  set box [$inst getBBox]
  lappend west [$box xMin]
  lappend south [$box yMin]
  lappend east [$box xMax]
  lappend north [$box yMax]
}
set logic_box [lmap value [list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::min {*}$south] \
                                [tcl::mathfunc::max {*}$east] [tcl::mathfunc::max {*}$north]] {
  expr {double($value) / $units}
}]
set clusters [spare_place_clusters $block [spare_grid $logic_box 12.5]]
spare_dont_touch 0
utl::info FLW 936 "Placed [llength $clusters] spare clusters over the logic box $logic_box um."
