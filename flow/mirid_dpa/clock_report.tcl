# mirid_dpa clock latency from the tap to every tile pin, strip flop and SRAM, at the slow corner without the OCV derate
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
set failures {}

# The specification's limits over both levels, and the plan's budgets at the top (ps)
set array_latency_limit 595.0
set array_skew_limit 100.0
set pin_latency_budget 280.0
set pin_spread_budget 20.0

# Parasitics
# The routed design is measured on its extracted SPEF, a placed one on placement estimates.
if {$::env(CHECK_PARASITICS) eq "placement"} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  read_spef [file join $::env(RESULTS_DIR) $::env(CHECK_PARASITICS)]
}
puts "parasitics: $::env(CHECK_PARASITICS)"

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]

# Tile insertion
# The tile's slow view gives the earliest and latest flop behind its clock pin.
set view [open $::env(TILE_SLOW_LIB)]
set text [read $view]
close $view
set tile_paths {}
foreach side {min max} {
  set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
  if {[regexp $pattern $text -> value]} {
    dict set tile_paths $side $value
  } else {
    lappend failures "no $side clock tree path in $::env(TILE_SLOW_LIB)"
    dict set tile_paths $side 0.0
  }
}

# Latency of every clock sink, counted from the edge at the tap; the port's driving cell is included.
proc latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

set tiles {}
set flops {}
set srams {}
foreach pin [get_pins -hierarchical */clk*] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "dpa_tile"} {
    set kind tiles
  } elseif {[string match fakeram* $master]} {
    set kind srams
  } else {
    continue
  }
  set value [latency $pin]
  if {$value eq ""} {
    lappend failures "no clock arrives at [get_full_name $pin]"
    continue
  }
  lappend $kind [list $value [get_full_name $pin]]
}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match SDF* [get_property $cell ref_name]] || [string match *spare_c* [get_full_name $cell]]} {
    continue
  }
  set value [latency $pin]
  if {$value eq ""} {
    lappend failures "no clock arrives at [get_full_name $pin]"
    continue
  }
  lappend flops [list $value [get_full_name $pin]]
}
if {[llength $tiles] != 8} {
  lappend failures "[llength $tiles] tile clock pins found, not 8"
}
if {![llength $flops]} {
  lappend failures "no strip flop found"
}

proc span {entries} {
  set values [lmap entry $entries {lindex $entry 0}]
  if {![llength $values]} {
    return {0 0 0}
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set report [open [file join $::env(REPORTS_DIR) $::env(CHECK_REPORT)] w]
puts $report "kind\tpin\tlatency_ps"
foreach kind {tiles srams flops} {
  foreach entry [lsort -real -index 0 [set $kind]] {
    lassign $entry value name
    puts $report [format "%s\t%s\t%.1f" $kind $name $value]
  }
}
close $report

# Summary
foreach entry [lsort -index 1 $tiles] {
  lassign $entry value name
  puts [format "tile pin %-22s %6.1f ps" $name $value]
}
lassign [span $tiles] pin_min pin_mean pin_max
lassign [span $flops] flop_min flop_mean flop_max
lassign [span $srams] sram_min sram_mean sram_max
set tile_min [expr {$pin_min + [dict get $tile_paths min]}]
set tile_max [expr {$pin_max + [dict get $tile_paths max]}]
set array_min [expr {min($tile_min, $flop_min)}]
set array_max [expr {max($tile_max, $flop_max)}]
puts [format "tile pins: %.1f to %.1f ps, spread %.1f ps" $pin_min $pin_max [expr {$pin_max - $pin_min}]]
puts [format "tile flops: pins plus %.1f to %.1f ps from the tile's view: %.1f to %.1f ps" \
  [dict get $tile_paths min] [dict get $tile_paths max] $tile_min $tile_max]
puts [format "strip flops (%d): %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
  [llength $flops] $flop_min $flop_max $flop_mean [expr {$flop_max - $flop_min}]]
puts [format "SRAM clock pins (%d): %.1f to %.1f ps" [llength $srams] $sram_min $sram_max]
puts [format "array: %.1f to %.1f ps, skew %.1f ps" $array_min $array_max [expr {$array_max - $array_min}]]
puts "every pin: [file join $::env(REPORTS_DIR) $::env(CHECK_REPORT)]"

if {$pin_max > $pin_latency_budget} {
  lappend failures [format "tile pin latency %.1f ps is over the %.0f ps budget" $pin_max $pin_latency_budget]
}
if {$pin_max - $pin_min > $pin_spread_budget} {
  lappend failures [format "tile pins spread %.1f ps, over %.0f ps" [expr {$pin_max - $pin_min}] $pin_spread_budget]
}
if {$array_max > $array_latency_limit} {
  lappend failures [format "latency %.1f ps is over %.0f ps" $array_max $array_latency_limit]
}
if {$array_max - $array_min > $array_skew_limit} {
  lappend failures [format "array skew %.1f ps is over %.0f ps" [expr {$array_max - $array_min}] $array_skew_limit]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clock_report: PASS"
