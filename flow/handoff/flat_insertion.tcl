# The top's clock insertion at one corner, timed flat with the tile netlist under every tile instance (sta)
source $::env(KIT)
set handoff $::env(HANDOFF)
set corner $::env(HANDOFF_CORNER)
set periods $::env(GRADE_PERIODS)
set period [dict get $periods $::env(GRADE)]

# Liberty, both netlists and both levels' parasitics
set lists {ss SLOW_LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES}
suppress_msg 1212
foreach lib [concat $kit([dict get $lists $corner]) $kit(TOP_SRAM_LIBS)] {
  read_liberty $lib
}
read_verilog $handoff/dpa_tile/dpa_tile.v
read_verilog $handoff/mirid_dpa/mirid_dpa.v
link_design mirid_dpa

set tiles {}
foreach tile [get_cells -filter "ref_name == dpa_tile" *] {
  if {[get_property $tile is_hierarchical]} {
    lappend tiles [get_full_name $tile]
  }
}
if {[llength $tiles] != 8} {
  error "[llength $tiles] of the 8 tile instances hold the tile netlist"
}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    error "[get_full_name $cell] has no Liberty cell"
  }
}

read_spef $handoff/mirid_dpa/mirid_dpa_$corner.spef
foreach tile $tiles {
  read_spef -path $tile $handoff/dpa_tile/dpa_tile_$corner.spef
}

# A driver may go without parasitics only if it drives nothing (an unread input or an unused
# tile output).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "partially annotated drivers in the flat design"
}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {[llength $net] && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                         [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    error "$name drives loads without parasitics"
  }
}

# Clock
# The model states the insertion for an ideal edge at clk_core, with no driver, source latency or
# OCV derate, so the session has the clock and nothing else.
create_clock -name clk_core -period $period [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]

# Sinks
# Every flop and SRAM clock pin of both levels. The falling edge counts from half the period.
set sinks [all_registers -edge_triggered -clock_pins]
# Spare flops have their clock pins tied off until an ECO uses one.
set sinks [lmap pin $sinks {expr {[string match *spare_c*/CLK [get_full_name $pin]] ? [continue] : $pin}}]
set rows {}
foreach edge {rise fall} {
  set origin [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
  set found {top {} tiles {}}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      error "$edge: no clock arrives at $name"
    }
    set owner [expr {[lindex [split $name /] 0] in $tiles ? "tiles" : "top"}]
    dict lappend found $owner [list [expr {$early - $origin}] [expr {$late - $origin}] $name]
  }
  if {![llength [dict get $found top]] || ![llength [dict get $found tiles]]} {
    error "$edge: [llength [dict get $found top]] sinks in the top and [llength [dict get $found tiles]] in the tiles"
  }

  set row [list $edge]
  set figures {}
  foreach owner {all top tiles} {
    set entries [expr {$owner eq "all" ? [concat {*}[dict values $found]] : [dict get $found $owner]}]
    lassign [lindex [lsort -real -index 0 $entries] 0] early - early_name
    lassign [lindex [lsort -real -index 1 $entries] end] - late late_name
    puts [format "%s, %-5s %6d sinks: %.5f ps at %s to %.5f ps at %s" \
      $edge $owner [llength $entries] $early $early_name $late $late_name]
    if {$owner eq "all"} {
      lappend row [format %.5f $early] [format %.5f $late] [format %.5f [expr {$late - $early}]] $early_name $late_name
    } else {
      lappend figures [format %.5f $early] [format %.5f $late]
    }
  }
  lappend rows [join [concat $row $figures] \t]
}

set table [open $::env(FLAT_OUT) w]
puts $table [join {edge min_ps max_ps skew_ps min_sink max_sink top_min_ps top_max_ps tiles_min_ps tiles_max_ps} \t]
puts $table [join $rows \n]
close $table

# Tile pins, for the log
# The tile's model counts from an ideal edge at its pin, but the pin sees the top's tree's transition.
foreach tile $tiles {
  set loads [get_pins -quiet -of_objects [get_nets $tile/clk_core] -filter "direction == input"]
  foreach pin $loads {
    puts [format "%s/clk_core, load %s: arrival %.2f ps, transition %.2f ps (rise)" $tile [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}
