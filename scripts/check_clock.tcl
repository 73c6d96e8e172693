# Clock insertion delay and skew of the tile at every flop, at the slow corner without the OCV derate
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
set failures {}

# The specification's limits and the plan's budget inside a tile (ps)
set latency_limit 350.0
set latency_budget 300.0
set skew_limit 80.0

# Parasitics
# The routed design is measured on its extracted SPEF; a placed one on placement estimates, as a guide.
if {$::env(CHECK_PARASITICS) eq "placement"} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  puts "parasitics: placement estimates"
} else {
  read_spef [file join $::env(RESULTS_DIR) $::env(CHECK_PARASITICS)]
  puts "parasitics: $::env(CHECK_PARASITICS)"
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]

# Latency from the tile's clock pin to each flop's clock pin
# The pin's own arrival holds the delay of the driver that the SDC puts outside, so the count starts
# at the first cell input on the pin's net, the root buffer next to the pin.
set corner [lindex $::env(CORNERS) 0]
set root ""
foreach load [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms] {
  set arrival [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] arrival_max_rise]
  if {$root eq "" || $arrival < $root} {
    set root $arrival
  }
}
if {$root eq ""} {
  lappend failures "clk_core drives no cell"
  set root 0.0
}
set latencies {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [get_cells -of_objects $pin]
  if {![string match SDF* [get_property $inst ref_name]] || [string match *spare_c* [get_full_name $inst]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    lappend failures "no clock arrives at [get_full_name $pin]"
    continue
  }
  lappend latencies [list [expr {$arrival - $root}] [get_full_name $inst]]
}
if {![llength $latencies]} {
  lappend failures "no flop found"
} else {
  set latencies [lsort -real -index 0 $latencies]
  set report [open [file join $::env(REPORTS_DIR) clock_latency.tsv] w]
  puts $report "flop\tlatency_ps"
  set sum 0.0
  foreach entry $latencies {
    lassign $entry latency name
    puts $report [format "%s\t%.1f" $name $latency]
    set sum [expr {$sum + $latency}]
  }
  close $report

  lassign [lindex $latencies 0] earliest earliest_name
  lassign [lindex $latencies end] latest latest_name
  set skew [expr {$latest - $earliest}]
  puts [format "corner %s, %d flops: latency %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $corner [llength $latencies] $earliest $latest [expr {$sum / [llength $latencies]}] $skew]
  puts "earliest $earliest_name"
  puts "latest $latest_name"
  puts "every flop: [file join $::env(REPORTS_DIR) clock_latency.tsv]"

  if {$latest > $latency_limit} {
    lappend failures [format "latency %.1f ps at %s is over %.0f ps" $latest $latest_name $latency_limit]
  } elseif {$latest > $latency_budget} {
    puts [format "note: latency %.1f ps is over the %.0f ps budget" $latest $latency_budget]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps is over %.0f ps" $skew $skew_limit]
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_clock: PASS"
