# A routed tile with a planted hold miss, for the test of the hold ECO stage
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(ECO_BASE)
set plant $::env(PLANT_DIR)
set case $::env(PLANT_CASE)

# The base as the stage reads it
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
set stream [open $base/6_final.sdc]
set sdc_text [read $stream]
close $stream
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

# A path end lasts only until the next search, so each slack is read at once.
proc endpoint_slack {pin min_max corner} {
  set path [lindex [sta::find_timing_paths -path_delay $min_max -corner $corner -to [get_pins $pin]] 0]
  if {$path eq ""} {
    utl::error FLW 982 "No $min_max path to $pin at the $corner corner."
  }
  return [sta::time_sta_ui [$path slack]]
}

# Hold uncertainty on a register's clock pin, raised by the given amount over the clock's. The
# setup uncertainty is restated, because an uncertainty on a pin replaces the clock's for both checks.
proc raise_hold_uncertainty {register amount} {
  global base sdc_text
  set clock_name [get_full_name [lindex [all_clocks] 0]]
  if {![regexp "set_clock_uncertainty -setup (\[0-9.\]+) $clock_name" $sdc_text -> setup_uncertainty]
      || ![regexp "set_clock_uncertainty -hold (\[0-9.\]+) $clock_name" $sdc_text -> hold_uncertainty]} {
    utl::error FLW 985 "No clock uncertainty for $clock_name in $base/6_final.sdc."
  }
  set clock_pin ""
  foreach pin [all_registers -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] eq $register} {
      set clock_pin [get_full_name $pin]
    }
  }
  if {$clock_pin eq ""} {
    utl::error FLW 986 "No clock pin on $register."
  }
  set hold_uncertainty [format %.2f [expr {$hold_uncertainty + $amount}]]
  set constraints [list "set_clock_uncertainty -setup $setup_uncertainty \[get_pins {$clock_pin}\]" \
    "set_clock_uncertainty -hold $hold_uncertainty \[get_pins {$clock_pin}\]"]
  foreach constraint $constraints {
    eval $constraint
  }
  return $constraints
}

set data_pins {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  dict lappend data_pins [get_full_name [get_cells -of_objects $pin]] $name
}

set constraints {}
if {$case eq "dont_touch"} {
  # The worst endpoint at FF, its net closed to the repair
  set path [lindex [sta::find_timing_paths -path_delay min -corner fast] 0]
  set endpoint [get_full_name [$path pin]]
  set hold_before [endpoint_slack $endpoint min fast]
  set setup_before [endpoint_slack $endpoint max slow]
  if {$hold_before >= 6.0} {
    utl::error FLW 983 "No endpoint of the base is under the stage's 6 ps at FF."
  }
  set net [get_nets -of_objects [get_pins $endpoint]]
  set_dont_touch $net
  set detail "net [get_full_name $net] dont_touch"

} elseif {$case eq "deep"} {
  # The register data pin with the least setup slack at SS
  set registers {}
  dict for {register pins} $data_pins {
    foreach pin $pins {
      dict set registers $pin $register
    }
  }
  set endpoint ""
  foreach path [sta::find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1] {
    set name [get_full_name [$path pin]]
    if {[dict exists $registers $name]} {
      set endpoint $name
      break
    }
  }
  if {$endpoint eq ""} {
    utl::error FLW 984 "No register data pin among the 100 worst setup endpoints at SS."
  }
  set hold_before [endpoint_slack $endpoint min fast]
  set setup_before [endpoint_slack $endpoint max slow]

  # Its clock pin must hold for a whole period more than the clock asks.
  set period [get_property [lindex [all_clocks] 0] period]
  set constraints [raise_hold_uncertainty [dict get $registers $endpoint] $period]
  set detail [join $constraints "; "]

} elseif {$case eq "thin_setup"} {
  # A scan hop gets a max-delay budget that leaves 8 ps of setup at SS over the stage's 60 ps
  # floor, and a hold miss at FF 30 ps deeper than that setup slack. The repair buffers a driver
  # only while setup slack exceeds the hold deficit, so the pin is left to the delay step, where
  # a BUFx2 costs more than 8 ps of setup.
  set setup_target 68.0
  set hold_target [expr {6.0 - $setup_target - 30.0}]
  set hold {}
  foreach path [sta::find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
      -endpoint_path_count 1] {
    dict set hold [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }

  # The first flop by name whose SI is driven straight from another flop, and whose other data
  # pins and whose driver's other loads keep 16 ps of hold at FF after the plant. The repair
  # then has nothing to do at this flop or at its driver but the planted pin.
  set endpoint ""
  foreach register [lsort [dict keys $data_pins]] {
    set candidate $register/SI
    if {![dict exists $hold $candidate]} {
      continue
    }
    set shift [expr {[dict get $hold $candidate] - $hold_target}]
    set clear 1
    foreach pin [dict get $data_pins $register] {
      if {$pin ne $candidate && [dict exists $hold $pin] && [dict get $hold $pin] - $shift < 16.0} {
        set clear 0
      }
    }
    set net [get_nets -of_objects [get_pins $candidate]]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {!$clear || ![dict exists $data_pins [get_full_name [get_cells -of_objects $driver]]]} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set path [lindex [sta::find_timing_paths -path_delay min -corner fast -through $load] 0]
      if {[get_full_name $load] ne $candidate && $path ne "" && [sta::time_sta_ui [$path slack]] < 16.0} {
        set clear 0
      }
    }
    if {$clear} {
      set endpoint $candidate
      break
    }
  }
  if {$endpoint eq ""} {
    utl::error FLW 978 "No scan hop of the base can take the thin_setup plant."
  }
  set hold_before [endpoint_slack $endpoint min fast]
  set setup_before [endpoint_slack $endpoint max slow]

  # A max-delay budget of one period gives the clock's own setup check, so the budget is the
  # period less the slack to be taken away.
  set register [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
  set constraints [raise_hold_uncertainty $register [expr {$hold_before - $hold_target}]]
  set period [get_property [lindex [all_clocks] 0] period]
  set budget [format %.2f [expr {$period - ($setup_before - $setup_target)}]]
  lappend constraints "set_max_delay $budget -to \[get_pins {$endpoint}\]"
  eval [lindex $constraints end]
  set detail [join $constraints "; "]

} else {
  utl::error FLW 987 "PLANT_CASE must be dont_touch, deep or thin_setup, not $case."
}

# The planted figures
set hold_planted [endpoint_slack $endpoint min fast]
set setup_planted [endpoint_slack $endpoint max slow]
utl::info FLW 981 [format "Planted %s at %s: hold at FF %.2f -> %.2f ps, setup at SS %.2f -> %.2f ps." \
  $case $endpoint $hold_before $hold_planted $setup_before $setup_planted]
if {$case ne "thin_setup" && abs($setup_planted - $setup_before) > 0.01} {
  utl::error FLW 988 "The plant moved setup at $endpoint."
}
if {$case eq "deep" && $hold_planted + $setup_planted >= 0.0} {
  utl::error FLW 989 "The planted miss at $endpoint is not deeper than its setup slack."
}
if {$case eq "thin_setup"
    && (abs($setup_planted - $setup_target) > 0.5 || abs($hold_planted - $hold_target) > 0.5)} {
  utl::error FLW 979 "The plant at $endpoint missed its aim of $setup_target ps setup, $hold_target ps hold."
}

# The planted database for the stage's ECO_BASE
file mkdir $plant
write_db $plant/6_final.odb
set stream [open $plant/6_final.sdc w]
puts $stream [string trimright $sdc_text \n]
foreach constraint $constraints {
  puts $stream $constraint
}
close $stream
file copy -force $base/6_final.spef $plant/6_final.spef

set stream [open $plant/plant.txt w]
puts $stream "case $case"
puts $stream "endpoint $endpoint"
puts $stream "plant $detail"
puts $stream [format "hold_fast %.2f %.2f" $hold_before $hold_planted]
puts $stream [format "setup_slow %.2f %.2f" $setup_before $setup_planted]
close $stream
