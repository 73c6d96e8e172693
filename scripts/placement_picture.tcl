# Placement picture, first half: dump every placed instance as a box with its group
#   openroad -exit scripts/placement_picture.tcl  (env PICTURE_ODB, PICTURE_BOXES, PICTURE_S3 for a tile)
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set boxes [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# A tile's S3 cells get a group of their own for each lane.
set s3 {}
if {[info exists ::env(PICTURE_S3)]} {
  source [file join [file dirname [info script]] .. flow dpa_tile slices.tcl]
  set s3 [slice_cells $block]
}

# Group by kind, then by the unit: the first level of the name, or the lane in a tile
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match TAP* [$master getName]] || [$master isEndCap]} {
    set group tap
  } elseif {[regexp {g_bin} $name]} {
    set group bin
  } elseif {[dict exists $s3 $inst]} {
    set group s3_lane[lindex [dict get $s3 $inst] 0]
  } elseif {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    set group lane$lane
  } elseif {[regexp {^([^/]+)/} $name -> unit]} {
    set group $unit
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $boxes "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $boxes
