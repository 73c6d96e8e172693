# Holds the finished top to its floorplan targets: tile columns, channels and the SLVT share
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc microns {value} {
  global units
  return [expr {$value / double($units)}]
}

# The specification's targets
set channel_limit_um 12.0
set slvt_limit_pct 25.0

# Tile columns
# West tiles are the east ones mirrored about the y axis, so their pins face the center channel.
foreach side {w e} orient {MY R0} {
  set column {}
  foreach row {0 1 2 3} {
    set inst [$block findInst u_tile_$side$row]
    if {$inst eq "NULL"} {
      fail "u_tile_$side$row is missing"
      continue
    }
    if {![$inst isPlaced]} {
      fail "u_tile_$side$row is not placed"
    }
    if {[$inst getOrient] ne $orient} {
      fail "u_tile_$side$row is [$inst getOrient], not $orient"
    }
    lappend column [$inst getBBox]
  }
  dict set columns $side $column
}
if {[llength $failures]} {
  # Spare clusters
source [file join [file dirname [info script]] check_spares.tcl]
check_spares $block 30.0 0

foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}

# Channels
set widest 0.0
foreach side {w e} {
  set boxes [dict get $columns $side]
  for {set row 1} {$row < 4} {incr row} {
    set below [lindex $boxes [expr {$row - 1}]]
    set above [lindex $boxes $row]
    set gap [microns [expr {[$above yMin] - [$below yMax]}]]
    puts [format "channel between u_tile_%s%d and u_tile_%s%d: %.3f um" $side [expr {$row - 1}] $side $row $gap]
    if {$gap < 0.0 || $gap > $channel_limit_um} {
      fail [format "u_tile_%s%d and u_tile_%s%d are %.3f um apart, over %.1f um or overlapping" \
        $side [expr {$row - 1}] $side $row $gap $channel_limit_um]
    }
    set widest [expr {max($widest, $gap)}]
  }
}
foreach row {0 1 2 3} {
  set west [lindex [dict get $columns w] $row]
  set east [lindex [dict get $columns e] $row]
  set gap [microns [expr {[$east xMin] - [$west xMax]}]]
  puts [format "center channel at row %d: %.3f um" $row $gap]
  if {$gap < 0.0 || $gap > $channel_limit_um} {
    fail [format "center channel at row %d is %.3f um, over %.1f um or overlapping" $row $gap $channel_limit_um]
  }
  if {[$east yMin] != [$west yMin]} {
    fail "u_tile_w$row and u_tile_e$row are not level"
  }
  set widest [expr {max($widest, $gap)}]
}
puts [format "channels: widest %.3f um" $widest]

# Threshold voltages of the top's own cells
set flavours {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
    continue
  }
  dict incr flavours $flavour
  incr cells
}
if {$cells == 0} {
  fail "no standard cells found"
} else {
  set slvt [expr {100.0 * [dict get $flavours SL] / $cells}]
  puts [format "flavours of %d cells: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells {*}[dict values $flavours] $slvt]
  if {$slvt > $slvt_limit_pct} {
    fail [format "SLVT is %.1f%% of the cells, over %.0f%%" $slvt $slvt_limit_pct]
  }
}

# Die
set die [$block getDieArea]
puts [format "die %.3f x %.3f um, %.0f um2" [microns [$die dx]] [microns [$die dy]] \
  [expr {[microns [$die dx]] * [microns [$die dy]]}]]

# Spare clusters
source [file join [file dirname [info script]] check_spares.tcl]
check_spares $block 30.0 0

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_top_floorplan: PASS"
