# Spare clusters of a level, sourced by its floorplan check, which gives `fail`. Until the clock tree
# is built the spare flop and clock gate are not yet dont_touch (placed_only).

proc check_spares {block reach_limit_um placed_only} {
  source $::env(PROJECT_FLOW)/lib/spares.tcl
  set units [[$block getTech] getDbUnitsPerMicron]

  # Clusters, by the name's prefix
  set clusters {}
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_c[0-9]+)_(.+)$} [$inst getName] -> prefix member]} {
      dict lappend clusters $prefix [list $member $inst]
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {[dict size $clusters] == 0} {
    fail "no spare clusters"
    return
  }

  # Members, placement, dont_touch and ties
  set expected {}
  foreach {kind index master} [spare_masters] {
    set member $kind$index
    if {$kind in {tiehi tielo}} {
      set member $kind
    }
    dict set expected $member [$master getName]
  }
  set in_use {}
  dict for {prefix members} $clusters {
    set found {}
    foreach entry $members {
      lassign $entry member inst
      dict set found $member $inst
    }
    dict for {member master} $expected {
      if {![dict exists $found $member]} {
        fail "$prefix has no $member"
        continue
      }
      set inst [dict get $found $member]
      if {[[$inst getMaster] getName] ne $master} {
        fail "[$inst getName] is a [[$inst getMaster] getName], not a $master"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
      }
      if {![$inst isDoNotTouch] && !($placed_only && $member in {flop0 icg0})} {
        fail "[$inst getName] is not dont_touch"
      }

      # An unused spare has every input on its cluster's tie nets and its output open.
      set used 0
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$pin getNet]
        if {[$pin isOutputSignal] && $member ni {tiehi tielo} && $net ne "NULL"} {
          set used 1
        }
      }
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && !$used} {
          set net [$pin getNet]
          if {$net eq "NULL" || [$net getName] ni [list ${prefix}_hi ${prefix}_lo]} {
            fail "[$inst getName]/[[$pin getMTerm] getName] is not on a tie net of $prefix"
          }
        }
      }
      if {$used} {
        lappend in_use [$inst getName]
      }
    }
  }

  # Reach from the logic
  lassign [spare_reach $block] reach cell count full
  if {$reach eq ""} {
    fail "no full spare cluster"
    return
  }
  puts [format "spares: %d clusters (%d full), %.1f um2, %.2f%% of the standard-cell area" \
          $count $full [expr {$spare_area / $units / $units}] [expr {100.0 * $spare_area / [spare_cell_area $block]}]]
  puts [format "spares: every logic cell within %.2f um of a full cluster (%s farthest), limit %.1f um" \
          $reach $cell $reach_limit_um]
  puts "spares: [llength $in_use] in use[expr {[llength $in_use] ? ": [join $in_use {, }]" : ""}]"
  if {$reach > $reach_limit_um} {
    fail [format "%s is %.2f um from the nearest full spare cluster, over %.1f um" $cell $reach $reach_limit_um]
  }
}

# Standard-cell area, fill aside
proc spare_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
