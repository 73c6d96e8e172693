# One level, grade, mode and corner from the hand-off files alone: Liberty, netlist, SPEF and SDC in OpenSTA
source $::env(KIT)
set handoff $::env(HANDOFF)
if {![regexp {^(dpa_tile|mirid_dpa)_([0-9]+)_(func|shift)_(ss|tt|ff)$} $::env(CHECK_RUN) -> level grade mode corner]} {
  error "CHECK_RUN $::env(CHECK_RUN) is not LEVEL_GRADE_MODE_CORNER"
}
set periods $::env(GRADE_PERIODS)
if {![dict exists $periods $grade]} {
  error "grade $grade is not among GRADE_PERIODS ($periods)"
}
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

# Each step's warnings fail the check. The kit's own Liberty warns of timing groups on output
# ports (STA-1212), as it does in the flow.
proc quiet {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail "$what: $result"
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      fail "$what: $line"
    }
  }
}

suppress_msg 1212
set lists {ss SLOW_LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES}
quiet "kit Liberty" {
  foreach lib $kit([dict get $lists $corner]) {
    read_liberty $lib
  }
}
if {$level eq "mirid_dpa"} {
  quiet "SRAM and tile Liberty" {
    foreach lib $kit(TOP_SRAM_LIBS) {
      read_liberty $lib
    }
    read_liberty $handoff/dpa_tile/dpa_tile_${grade}_$corner.lib
  }
}
quiet "netlist" {
  read_verilog $handoff/$level/$level.v
  link_design $level
}
quiet "SPEF" {
  read_spef $handoff/$level/${level}_$corner.spef
}
quiet "SDC" {
  read_sdc $handoff/$level/${level}_${grade}_${mode}_$corner.sdc
}

# A driver without parasitics must drive nothing (an unread input or an unused tile output).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr unannotated
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } elseif {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    fail "unannotated driver $name not found"
    continue
  }
  set loads {}
  if {[llength $net]} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    fail "$name drives [llength $loads] loads without parasitics"
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found] || $found != $unannotated} {
  fail "the annotation report did not read as expected"
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  fail "partially annotated drivers: [lindex [regexp -inline {Found \d+ partially} $annotation] 0]"
}

# The functional clock runs at the grade's period. The shift clock is the same at every grade.
set clock [get_clocks -quiet clk_core]
set period none
if {[llength $clock] != 1} {
  fail "the SDC defines no clock clk_core"
} else {
  set value [get_property $clock period]
  set period [format %.1f $value]
  if {$mode eq "func" && abs($value - [dict get $periods $grade]) > 0.001} {
    fail "clk_core period $period ps, where grade $grade needs [dict get $periods $grade] ps"
  }
}

# Figures, for the log only
note [format "%s grade %s %s %s: %d cells, clk_core period %s ps, %d unloaded drivers without parasitics" \
  $level $grade $mode $corner [llength [get_cells *]] $period $unannotated]
note [format "worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

note "verdict [expr {$failures ? "FAIL" : "PASS"}]"
close $out
