# Metal-only ECO edits: spare cells, tie nets and the record of what was touched

# Cells and nets that the edits touch, by name
set ::eco_cells {}
set ::eco_nets {}
set ::eco_spares {}
set ::eco_edits 0

proc eco_touch_net {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::eco_nets [$net getName] $net
  }
}

proc eco_iterm {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "No instance $inst_name."
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 981 "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name."
  }
  return $iterm
}

proc eco_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Connect a pin to a net, or leave it open with an empty net. odb refuses to connect pins of a
# dont_touch cell or net (ODB-0369, ODB-0370), and spares and their tie nets are dont_touch, so the
# flags are lifted for the edit alone and put back.
proc eco_connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set lifted {}
  foreach object [list $inst $old $net] {
    if {$object ne "" && $object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend lifted $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach object $lifted {
    $object setDoNotTouch 1
  }

  incr ::eco_edits
  dict set ::eco_cells [$inst getName] $inst
  eco_touch_net $old
  if {$net ne ""} {
    eco_touch_net $net
  }
  set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
  set to [expr {$net eq "" ? "open" : [$net getName]}]
  utl::info FLW 982 "[eco_iterm_name $iterm]: $from -> $to"
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 983 "Net $name exists already."
  }
  return [odb::dbNet_create $block $name]
}

# Geometry, in database units
proc eco_center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc eco_distance {inst point} {
  lassign [eco_center [list $inst]] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc eco_microns {dbu} {
  return [format %.2f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Spares are named spare_cNN_<kind><index> (spare_c03_nand20), their clusters' tie cells
# spare_cNN_tiehi and spare_cNN_tielo, and the tie nets spare_cNN_hi and spare_cNN_lo.
proc eco_spare_list {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^spare_c(\[0-9\]+)_${pattern}\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# A spare is free while no output of it is connected and this ECO has not taken it.
proc eco_spare_free {inst} {
  if {[dict exists $::eco_spares [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The nearest free spare of a kind to the cells it will serve
proc eco_take_spare {kind near} {
  set point [eco_center $near]
  set best ""
  foreach inst [eco_spare_list "${kind}_?\[0-9\]+"] {
    if {![eco_spare_free $inst]} {
      continue
    }
    set distance [eco_distance $inst $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 984 "No free spare of kind $kind is left."
  }
  dict set ::eco_spares [$best getName] $best
  utl::info FLW 985 "Spare [$best getName] ([[$best getMaster] getName]) taken,\
    [eco_microns $best_distance] um from its cells."
  return $best
}

# The tie net of the nearest cluster with room. A tie cell drives its net through a weak output: on
# the top, 219 loads on one tie net reached 0.37 ns of slew at FF, over the 0.32 ns limit, so a tie
# net takes at most 48 pins and the next cluster takes the rest.
set ::eco_tie_limit 48

proc eco_tie_net {iterm value} {
  set suffix [expr {$value ? "hi" : "lo"}]
  set point [eco_center [list [$iterm getInst]]]
  set best ""
  foreach tie [eco_spare_list "tie$suffix"] {
    regexp {^spare_c([0-9]+)_} [$tie getName] -> cluster
    set net [[ord::get_db_block] findNet spare_c${cluster}_$suffix]
    if {$net eq "NULL"} {
      utl::error FLW 987 "Tie cell [$tie getName] has no net spare_c${cluster}_$suffix."
    }
    if {[llength [$net getITerms]] >= $::eco_tie_limit} {
      continue
    }
    set distance [eco_distance $tie $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 986 "No spare tie net spare_cNN_$suffix has room for another load."
  }
  return $best
}

proc eco_tie {iterm value} {
  eco_connect $iterm [eco_tie_net $iterm $value]
}

# Loads of a net: input pins, with those that match any of the patterns left out
proc eco_loads {net {skip {}}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set keep 1
    foreach pattern $skip {
      if {[string match $pattern [eco_iterm_name $iterm]]} {
        set keep 0
      }
    }
    if {$keep} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 988 "[$inst getName] has no output pin."
}
