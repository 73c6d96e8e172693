# Hand-off LEF: both abstracts read in OpenROAD beside the kit's, with their pins and blockages
source $::env(KIT)
set handoff $::env(HANDOFF)
set out [open $::env(CHECK_OUT) w]
set failures 0
proc note {text} {
  puts $::out $text
  puts $text
}
proc fail {text} {
  incr ::failures
  note "FAIL $text"
}

read_lef $kit(TECH_LEF)
foreach lef [concat $kit(SC_LEF) $kit(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach level {dpa_tile mirid_dpa} {
  read_lef $handoff/$level/$level.lef
}
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

# The supply pins' layers and the blocked layers, which the top must have up to M9
set required {dpa_tile {supply M6 blocked {M1 M2 M3 M4 M5 M6}} mirid_dpa {supply M9 blocked {M1 M2 M3 M4 M5 M6 M7 M8 M9}}}
foreach level {dpa_tile mirid_dpa} {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$level.lef has no macro $level"
    continue
  }
  if {[$master getType] ne "BLOCK"} {
    fail "$level is of class [$master getType], not BLOCK"
  }
  set signals 0
  set supplies {}
  foreach term [$master getMTerms] {
    set layers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {![llength $layers]} {
      fail "$level pin [$term getName] has no shape"
    }
    if {[$term getSigType] in {POWER GROUND}} {
      dict set supplies [$term getName] [list [$term getSigType] [lsort -unique $layers]]
    } else {
      incr signals
    }
  }
  set blocked {}
  foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
  }
  set blocked [lsort -unique $blocked]
  note [format "%s: %.3f x %.3f um, %d signal pins, supplies %s, blocked %s" $level \
    [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] $signals \
    $supplies [lsearch -all -inline -glob $blocked M*]]

  foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $net]} {
      fail "$level has no $net pin"
    } elseif {[lindex [dict get $supplies $net] 0] ne $use} {
      fail "$level pin $net is of use [lindex [dict get $supplies $net] 0], not $use"
    } elseif {[dict get $required $level supply] ni [lindex [dict get $supplies $net] 1]} {
      fail "$level pin $net has no shape on [dict get $required $level supply]"
    }
  }
  foreach layer [dict get $required $level blocked] {
    if {$layer ni $blocked} {
      fail "$level has no blockage on $layer"
    }
  }
}

note "verdict [expr {$failures ? "FAIL" : "PASS"}]"
close $out
