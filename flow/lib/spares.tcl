# Spare-cell clusters for metal-only ECOs

# One cluster, west to east in one row: kind, master stem and how many
set ::spare_cluster {
  flop  SDFHx1  1
  icg   ICGx1   1
  xor2  XOR2x1  1
  xnor2 XNOR2x1 1
  ao22  AO22x1  1
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  nand2 NAND2x1 1
  nor2  NOR2x1  1
  buf   BUFx2   1
  inv   INVx2   1
  tiehi TIEHIx1 1
  tielo TIELOx1 1
}
set ::spare_flavour ASAP7_75t_L

proc spare_masters {} {
  set masters {}
  foreach {kind stem count} $::spare_cluster {
    set master [[ord::get_db] findMaster ${stem}_$::spare_flavour]
    if {$master eq "NULL"} {
      utl::error FLW 980 "No master ${stem}_$::spare_flavour for the spare cells."
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters $kind $index $master
    }
  }
  return $masters
}

proc spare_cluster_width {} {
  set width 0
  foreach {kind index master} [spare_masters] {
    incr width [$master getWidth]
  }
  return $width
}

proc spare_is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Placed standard cells of the design's logic: no fill, taps, macros or spares
proc spare_logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [spare_is_spare $inst]} {
      continue
    }
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Cluster centers on the smallest grid over a box whose cells lie within radius of a center
proc spare_grid {box radius} {
  lassign $box west south east north
  set width [expr {$east - $west}]
  set height [expr {$north - $south}]
  set best {}
  for {set columns 1} {$columns <= 40} {incr columns} {
    for {set rows 1} {$rows <= 40} {incr rows} {
      set reach [expr {hypot($width / (2.0 * $columns), $height / (2.0 * $rows))}]
      if {$reach > $radius} {
        continue
      }
      set count [expr {$columns * $rows}]
      set skew [expr {abs($width / $columns - $height / $rows)}]
      if {$best eq "" || $count < [lindex $best 0] || ($count == [lindex $best 0] && $skew < [lindex $best 1])} {
        set best [list $count $skew $columns $rows]
      }
      break
    }
  }
  lassign $best count skew columns rows
  set centers {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centers [list [expr {$west + ($column + 0.5) * $width / $columns}] \
                            [expr {$south + ($row + 0.5) * $height / $rows}]]
    }
  }
  return $centers
}

# Occupied spans of each row: fixed cells, macros and placement blockages, and on a legalized
# design every placed cell
proc spare_obstacles {block} {
  set legal [expr {[info exists ::spare_legalized] && $::spare_legalized}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || ($legal && [$inst isPlaced])} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set spans {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set occupied {}
    foreach box $boxes {
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        lappend occupied [list [$box xMin] [$box xMax]]
      }
    }
    lappend spans [list $row [lsort -integer -index 0 $occupied]]
  }
  return $spans
}

# Free spans of one row between its obstacles and the clusters already placed in it
proc spare_row_gaps {row occupied taken} {
  set row_box [$row getBBox]
  set blocked [lsort -integer -index 0 [concat $occupied [dict get $taken [$row_box yMin]]]]
  set gaps {}
  set start [$row_box xMin]
  foreach span $blocked {
    lassign $span west east
    set west [expr {min($west, [$row_box xMax])}]
    if {$west > $start} {
      lappend gaps [list $start $west]
    }
    set start [expr {max($start, $east)}]
  }
  if {$start < [$row_box xMax]} {
    lappend gaps [list $start [$row_box xMax]]
  }
  return $gaps
}

# A cluster's layouts: its members in one row, or split over two abutting rows where a gap is narrow,
# as in the pin channels between SRAMs. Each layout is a list of rows, each row a list of
# kind, index and master.
proc spare_layouts {} {
  set members [spare_masters]
  set lower {}
  set upper {}
  set width 0
  foreach {kind index master} $members {
    incr width [$master getWidth]
  }
  set filled 0
  foreach {kind index master} $members {
    if {$filled < $width / 2} {
      lappend lower $kind $index $master
      incr filled [$master getWidth]
    } else {
      lappend upper $kind $index $master
    }
  }
  return [list [list $members] [list $lower $upper]]
}

proc spare_row_width {members} {
  set width 0
  foreach {kind index master} $members {
    incr width [$master getWidth]
  }
  return $width
}

# The legal place nearest to (x, y) for a cluster, clear of obstacles and of other clusters:
# returns the layout, its rows, the start and the center, or nothing. A row of the floorplan can be
# cut into several segments at one height, beside macros.
proc spare_find_site {spans x y taken} {
  set levels {}
  foreach entry $spans {
    dict lappend levels [[[lindex $entry 0] getBBox] yMin] $entry
  }
  set best {}
  foreach layout [spare_layouts] {
    set height [llength $layout]
    set width [tcl::mathfunc::max {*}[lmap members $layout {spare_row_width $members}]]
    dict for {bottom entries} $levels {
      set row_height [[[lindex $entries 0 0] getBBox] dy]
      set center_y [expr {$bottom + $height * $row_height / 2}]
      if {$best ne "" && abs($center_y - $y) >= [lindex $best 0]} {
        continue
      }

      # Starts that fit every row of the layout, over all segments at each height
      set ranges {{-1000000000 1000000000}}
      set rows {}
      for {set level 0} {$level < $height} {incr level} {
        set level_y [expr {$bottom + $level * $row_height}]
        if {![dict exists $levels $level_y]} {
          set ranges {}
          break
        }
        set fits {}
        foreach entry [dict get $levels $level_y] {
          lassign $entry row occupied
          set site_width [[$row getSite] getWidth]
          set origin [[$row getBBox] xMin]
          foreach gap [spare_row_gaps $row $occupied $taken] {
            lassign $gap west east
            set low [expr {$origin + (($west - $origin + $site_width - 1) / $site_width) * $site_width}]
            set high [expr {$origin + (($east - $width - $origin) / $site_width) * $site_width}]
            foreach range $ranges {
              set from [expr {max($low, [lindex $range 0])}]
              set to [expr {min($high, [lindex $range 1])}]
              if {$from <= $to} {
                lappend fits [list $from $to [concat [lindex $range 2] [list $row]]]
              }
            }
          }
        }
        set ranges $fits
      }
      foreach range $ranges {
        lassign $range low high rows
        set site_width [[[lindex $rows 0] getSite] getWidth]
        set origin [[[lindex $rows 0] getBBox] xMin]
        set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
        set start [expr {int(min(max($want, $low), $high))}]
        set center_x [expr {$start + $width / 2}]
        set distance [expr {hypot($center_x - $x, $center_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $layout $rows $start $center_x $center_y]
        }
      }
    }
  }
  return [lrange $best 1 end]
}

# Mark a found site as taken, row by row
proc spare_take {taken_name site} {
  upvar $taken_name taken
  lassign $site layout rows start
  set width [tcl::mathfunc::max {*}[lmap members $layout {spare_row_width $members}]]
  foreach row $rows {
    dict lappend taken [[$row getBBox] yMin] [list $start [expr {$start + $width}]]
  }
}

# Build every cluster at its center: cells abutted, inputs on the cluster's own tie cells,
# outputs open, placed FIRM
proc spare_place_clusters {block centers} {
  set units [[$block getTech] getDbUnitsPerMicron]
  set spans [spare_obstacles $block]
  set taken {}
  foreach row [$block getRows] {
    dict set taken [[$row getBBox] yMin] {}
  }

  # Numbers go on from the clusters already placed
  set number 0
  foreach prefix [dict keys [spare_clusters $block]] {
    set number [expr {max($number, [scan [string range $prefix 7 end] %d] + 1)}]
  }
  set placed {}
  foreach center $centers {
    lassign $center x y
    set site [spare_find_site $spans [expr {round($x * $units)}] [expr {round($y * $units)}] $taken]
    if {$site eq ""} {
      utl::error FLW 981 [format "No free row span for a spare cluster near (%.1f, %.1f) um." $x $y]
    }
    spare_take taken $site
    lassign $site layout rows start center_x center_y

    set prefix [format spare_c%02d $number]
    set high [odb::dbNet_create $block ${prefix}_hi]
    set low [odb::dbNet_create $block ${prefix}_lo]
    set cells {}
    foreach members $layout row $rows {
      set cursor $start
      foreach {kind index master} $members {
        set name ${prefix}_$kind$index
        if {$kind eq "tiehi" || $kind eq "tielo"} {
          set name ${prefix}_$kind
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + [$master getWidth]}]
        lappend cells $kind $inst
      }
    }
    foreach {kind inst} $cells {
      foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tiehi" && [$mterm getName] eq "H"} {
          $pin connect $high
        } elseif {$kind eq "tielo" && [$mterm getName] eq "L"} {
          $pin connect $low
        } elseif {[$pin isInputSignal]} {
          $pin connect $low
        }
      }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    lappend placed [list $prefix [expr {double($center_x) / $units}] [expr {double($center_y) / $units}] \
                         [llength $rows]]
    incr number
  }
  global_connect
  return $placed
}

# Keep spares away from repair and resizing. The tree builder stops on a dont_touch flop (ODB-0370),
# so flops and clock gates get theirs once the tree is built.
proc spare_dont_touch {with_sequential} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_is_spare $inst]} {
      continue
    }
    if {!$with_sequential && [regexp {_(flop|icg)[0-9]+$} [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 1
  }
}

# The spare cells of each cluster, by the cluster's prefix
proc spare_clusters {block} {
  set clusters {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_c[0-9]+)_} [$inst getName] -> prefix]} {
      dict lappend clusters $prefix $inst
    }
  }
  return $clusters
}

# Centers of the full clusters, in database units
proc spare_full_centers {block} {
  set kinds [llength [spare_masters]]
  set centers {}
  dict for {prefix cells} [spare_clusters $block] {
    if {3 * [llength $cells] != $kinds} {
      continue
    }
    set west {}
    set east {}
    set south {}
    set north {}
    foreach inst $cells {
      set box [$inst getBBox]
      lappend west [$box xMin]
      lappend east [$box xMax]
      lappend south [$box yMin]
      lappend north [$box yMax]
    }
    lappend centers [list [expr {([tcl::mathfunc::min {*}$west] + [tcl::mathfunc::max {*}$east]) / 2.0}] \
                          [expr {([tcl::mathfunc::min {*}$south] + [tcl::mathfunc::max {*}$north]) / 2.0}]]
  }
  return $centers
}

# Distance from every logic cell to the nearest full cluster, in um: the largest and its cell
proc spare_reach {block} {
  set clusters [spare_clusters $block]
  set centers [spare_full_centers $block]
  set units [[$block getTech] getDbUnitsPerMicron]
  set worst 0.0
  set worst_cell ""
  foreach inst [spare_logic_cells $block] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach center $centers {
      set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} {
      return [list "" "" [dict size $clusters] 0]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  return [list [expr {$worst / $units}] $worst_cell [dict size $clusters] [llength $centers]]
}

# Cluster centers for logic of any shape: sweep the logic from the south-west, and put each new
# cluster up to 0.7 radius from the first uncovered cell, toward the uncovered logic around it,
# on the nearest free row span. Cells are taken in bins of 2 um. Logic within radius of a full
# cluster that is already placed counts as covered, so a later sweep adds clusters only where
# cells have come in since.
proc spare_cover {block radius} {
  set units [[$block getTech] getDbUnitsPerMicron]
  set bin 2.0
  set bins {}
  foreach inst [spare_logic_cells $block] {
    set box [$inst getBBox]
    set x [expr {int(([$box xMin] + [$box xMax]) / (2.0 * $units * $bin))}]
    set y [expr {int(([$box yMin] + [$box yMax]) / (2.0 * $units * $bin))}]
    dict set bins [list $y $x] 1
  }

  # Global placement leaves some cells where there is no row, over a macro or in a gap too narrow for
  # one. Legalization moves them onto rows, so only bins with free rows count.
  set free {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {int(([$box yMin] + [$box yMax]) / (2.0 * $units * $bin))}]
    for {set x [expr {int([$box xMin] / ($units * $bin))}]} {$x <= int([$box xMax] / ($units * $bin))} {incr x} {
      dict set free [list $y $x] 1
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [expr {int([$box yMin] / ($units * $bin)) + 1}]} {$y < int([$box yMax] / ($units * $bin))} {incr y} {
      for {set x [expr {int([$box xMin] / ($units * $bin)) + 1}]} {$x < int([$box xMax] / ($units * $bin))} {incr x} {
        dict unset free [list $y $x]
      }
    }
  }
  set bins [dict filter $bins script {key value} {dict exists $free $key}]

  set placed [lmap center [spare_full_centers $block] {
    lmap value $center {expr {$value / $units}}
  }]
  set uncovered {}
  foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $bins]]] {
    lassign $key y x
    set point [list [expr {($x + 0.5) * $bin}] [expr {($y + 0.5) * $bin}]]
    set near 0
    foreach center $placed {
      if {hypot([lindex $center 0] - [lindex $point 0], [lindex $center 1] - [lindex $point 1]) <= $radius} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend uncovered $point
    }
  }

  set spans [spare_obstacles $block]
  set taken {}
  foreach row [$block getRows] {
    dict set taken [[$row getBBox] yMin] {}
  }
  set centers {}
  while {[llength $uncovered]} {
    lassign [lindex $uncovered 0] first_x first_y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach point $uncovered {
      lassign $point x y
      if {hypot($x - $first_x, $y - $first_y) <= 2 * $radius} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    set toward_x [expr {$sum_x / $count - $first_x}]
    set toward_y [expr {$sum_y / $count - $first_y}]
    set length [expr {hypot($toward_x, $toward_y)}]
    set step [expr {min($length, 0.7 * $radius)}]
    set target_x $first_x
    set target_y $first_y
    if {$length > 0} {
      set target_x [expr {$first_x + $toward_x * $step / $length}]
      set target_y [expr {$first_y + $toward_y * $step / $length}]
    }

    # The first uncovered cell must end up covered, or the sweep would not move on.
    foreach want [list [list $target_x $target_y] [list $first_x $first_y]] {
      lassign $want want_x want_y
      set site [spare_find_site $spans [expr {round($want_x * $units)}] [expr {round($want_y * $units)}] $taken]
      if {$site eq ""} {
        continue
      }
      set center_x [expr {double([lindex $site 3]) / $units}]
      set center_y [expr {double([lindex $site 4]) / $units}]
      if {hypot($center_x - $first_x, $center_y - $first_y) <= $radius} {
        break
      }
    }
    if {$site eq "" || hypot($center_x - $first_x, $center_y - $first_y) > $radius} {
      utl::error FLW 982 [format "No free row span within %.1f um of the logic at (%.1f, %.1f) um." \
                            $radius $first_x $first_y]
    }
    spare_take taken $site
    lappend centers [list $center_x $center_y]

    set remaining {}
    foreach point $uncovered {
      lassign $point x y
      if {hypot($x - $center_x, $y - $center_y) > $radius} {
        lappend remaining $point
      }
    }
    set uncovered $remaining
  }
  return $centers
}
