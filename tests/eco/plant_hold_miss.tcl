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
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  set endpoint ""
  foreach path [sta::find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1] {
    set name [get_full_name [$path pin]]
    if {[dict exists $data_pins $name]} {
      set endpoint $name
      break
    }
  }
  if {$endpoint eq ""} {
    utl::error FLW 984 "No register data pin among the 100 worst setup endpoints at SS."
  }
  set hold_before [endpoint_slack $endpoint min fast]
  set setup_before [endpoint_slack $endpoint max slow]

  # Its clock pin must hold for a whole period more than the clock asks. The setup uncertainty
  # is restated, because an uncertainty on a pin replaces the clock's for both checks.
  set clock [lindex [all_clocks] 0]
  set clock_name [get_full_name $clock]
  if {![regexp "set_clock_uncertainty -setup (\[0-9.\]+) $clock_name" $sdc_text -> setup_uncertainty]
      || ![regexp "set_clock_uncertainty -hold (\[0-9.\]+) $clock_name" $sdc_text -> hold_uncertainty]} {
    utl::error FLW 985 "No clock uncertainty for $clock_name in $base/6_final.sdc."
  }
  set register [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
  set clock_pin ""
  foreach pin [all_registers -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] eq $register} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    utl::error FLW 986 "No clock pin on $register."
  }
  set period [get_property $clock period]
  set hold_uncertainty [expr {$hold_uncertainty + $period}]
  set pin_name [get_full_name $clock_pin]
  lappend constraints "set_clock_uncertainty -setup $setup_uncertainty \[get_pins {$pin_name}\]"
  lappend constraints "set_clock_uncertainty -hold $hold_uncertainty \[get_pins {$pin_name}\]"
  foreach constraint $constraints {
    eval $constraint
  }
  set detail "hold uncertainty $hold_uncertainty ps at $pin_name"

} else {
  utl::error FLW 987 "PLANT_CASE must be dont_touch or deep, not $case."
}

# The planted figures
set hold_planted [endpoint_slack $endpoint min fast]
set setup_planted [endpoint_slack $endpoint max slow]
utl::info FLW 981 [format "Planted %s at %s: hold at FF %.2f -> %.2f ps, setup at SS %.2f -> %.2f ps." \
  $case $endpoint $hold_before $hold_planted $setup_before $setup_planted]
if {abs($setup_planted - $setup_before) > 0.01} {
  utl::error FLW 988 "The plant moved setup at $endpoint."
}
if {$case eq "deep" && $hold_planted + $setup_planted >= 0.0} {
  utl::error FLW 989 "The planted miss at $endpoint is not deeper than its setup slack."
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
