# The top model's clock insertion at one grade and corner against every sink timed flat, from the hand-off files alone (sta)
source $::env(KIT)
set handoff $::env(HANDOFF)
if {![regexp {^([0-9]+)_(ss|tt|ff)$} $::env(CHECK_RUN) -> grade corner]} {
  error "CHECK_RUN $::env(CHECK_RUN) is not GRADE_CORNER"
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
proc finish {} {
  note "verdict [expr {$::failures ? "FAIL" : "PASS"}]"
  close $::out
  exit
}

# The views take their arcs from a flat session on the same netlists and SPEF, but with the clock
# alone where this check reads the hand-off SDC. Half a picosecond stays well inside the 1.3 to
# 3.5 ps by which an arc timed with the tiles as their models misses the flops.
set tolerance 0.5

# Clock tree path arcs of a model, as {min {rise fall} max {rise fall}} in ps
proc tree_arcs {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set arcs {}
  set arc {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);}
  append arc {\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] $arc]
    if {[regexp -all $pattern $text] != 1} {
      error "$file has no single ${side}_clock_tree_path arc"
    }
    regexp $pattern $text -> rise fall
    dict set arcs $side [list $rise $fall]
  }
  return $arcs
}

# Inputs
set model_file $handoff/mirid_dpa/mirid_dpa_${grade}_$corner.lib
set sdc_file $handoff/mirid_dpa/mirid_dpa_${grade}_func_$corner.sdc
if {[catch {set model [tree_arcs $model_file]} message]} {
  fail $message
  finish
}

# The model counts from the clk_core pin with no driver and without the OCV derate, as the views
# measure it. The SDC's driver on that pin is therefore left out, and the derate removed.
set handle [open $sdc_file]
set lines [split [read $handle] \n]
close $handle
set dropped [lsearch -all -regexp $lines {^set_driving_cell .*\[get_ports \{clk_core\}\]$}]
set clocks [lsearch -all -inline -regexp $lines {^create_clock .*\[get_ports \{clk_core\}\]$}]
if {[llength $dropped] != 1 || [llength $clocks] != 1 || [string match *-waveform* [lindex $clocks 0]]} {
  fail "$sdc_file: expected one driver and one create_clock without -waveform on clk_core"
  finish
}
set sdc [file rootname $::env(CHECK_OUT)].sdc
set handle [open $sdc w]
puts $handle [join [lreplace $lines [lindex $dropped 0] [lindex $dropped 0]] \n]
close $handle

# Both levels' netlists, the tile's under every tile instance, and each level's parasitics
set lists {ss SLOW_LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES}
suppress_msg 1212
if {[catch {
  foreach lib [concat $kit([dict get $lists $corner]) $kit(TOP_SRAM_LIBS)] {
    read_liberty $lib
  }
  read_verilog $handoff/dpa_tile/dpa_tile.v
  read_verilog $handoff/mirid_dpa/mirid_dpa.v
  link_design mirid_dpa
  set tiles [lmap tile [get_cells -filter "ref_name == dpa_tile" *] {
    if {![get_property $tile is_hierarchical]} continue
    get_full_name $tile
  }]
  read_spef $handoff/mirid_dpa/mirid_dpa_$corner.spef
  foreach tile $tiles {
    read_spef -path $tile $handoff/dpa_tile/dpa_tile_$corner.spef
  }
  read_sdc $sdc
} message]} {
  fail $message
  finish
}
if {[llength $tiles] != 8} {
  fail "[llength $tiles] of the 8 tile instances hold the tile netlist"
  finish
}
unset_timing_derate
set period [get_property [get_clocks clk_core] period]
note [format "grade %s, %s: clk_core period %.1f ps; flat, with the tile netlist under %s" \
  $grade [string toupper $corner] $period [join $tiles {, }]]

# Sinks
# Every flop and SRAM clock pin of both levels at its arrival. The falling edge counts from half the
# period.
set sinks [all_registers -edge_triggered -clock_pins]
# Spare flops have their clock pins tied off until an ECO uses one.
set sinks [lmap pin $sinks {expr {[string match *spare_c*/CLK [get_full_name $pin]] ? [continue] : $pin}}]
set owners [lmap pin $sinks {expr {[lindex [split [get_full_name $pin] /] 0] in $tiles ? "tile" : "top"}}]
set in_tiles [llength [lsearch -all -exact $owners tile]]
if {!$in_tiles || $in_tiles == [llength $sinks]} {
  fail "[llength $sinks] register clock pins, $in_tiles of them in the tiles: expected both the tiles' and the top's own"
  finish
}
foreach edge {rise fall} column {0 1} {
  set origin [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
  set earliest {top {} tile {}}
  set latest {top {} tile {}}
  foreach pin $sinks owner $owners {
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      fail "$edge: no clock arrives at $name"
      continue
    }
    set early [expr {$early - $origin}]
    set late [expr {$late - $origin}]
    if {![llength [dict get $earliest $owner]] || $early < [lindex [dict get $earliest $owner] 0]} {
      dict set earliest $owner [list $early $name]
    }
    if {![llength [dict get $latest $owner]] || $late > [lindex [dict get $latest $owner] 0]} {
      dict set latest $owner [list $late $name]
    }
  }

  # Every sink lies inside the model's range, and each end of the range is a sink.
  set stated_min [lindex [dict get $model min] $column]
  set stated_max [lindex [dict get $model max] $column]
  foreach owner {top tile} {
    lassign [dict get $earliest $owner] early early_name
    lassign [dict get $latest $owner] late late_name
    note [format "%s, %-4s: earliest %.2f ps at %s, latest %.2f ps at %s" \
      $edge $owner $early $early_name $late $late_name]
    if {$early < $stated_min - $tolerance} {
      fail [format "%s: the model's earliest insertion %.2f ps is after the %s sink %s at %.2f ps" \
        $edge $stated_min $owner $early_name $early]
    }
    if {$late > $stated_max + $tolerance} {
      fail [format "%s: the model's latest insertion %.2f ps is before the %s sink %s at %.2f ps" \
        $edge $stated_max $owner $late_name $late]
    }
  }
  set first [tcl::mathfunc::min [lindex [dict get $earliest top] 0] [lindex [dict get $earliest tile] 0]]
  set last [tcl::mathfunc::max [lindex [dict get $latest top] 0] [lindex [dict get $latest tile] 0]]
  note [format "%s, model: %.2f to %.2f ps; sinks %.2f to %.2f ps" $edge $stated_min $stated_max $first $last]
  if {$stated_min < $first - $tolerance || $stated_max > $last + $tolerance} {
    fail [format "%s: the model's range %.2f to %.2f ps reaches beyond every sink" $edge $stated_min $stated_max]
  }
}

finish
