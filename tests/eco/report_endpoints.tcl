# The hold ECO stage in a session that outlives its error, then the slacks at every pin that a
# delay buffer drives and at the planted endpoint. The stage deletes its database when it misses
# its aim, so these figures can only be read from the stage's own session.
set stage_failed [catch {source $::env(PROJECT_FLOW)/dpa_tile/eco.tcl} message]
if {$stage_failed} {
  puts "The stage stopped: $message"
} else {
  puts "The stage met its aim."
}

proc endpoint_slack {pin min_max corner} {
  set path [lindex [sta::find_timing_paths -path_delay $min_max -corner $corner -to [get_pins $pin]] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.2f [sta::time_sta_ui [$path slack]]]
}

# Pins behind each delay buffer
set loads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match eco_hold_* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lappend loads [$inst getName] [string map {\\ {}} $pin]
    }
  }
}
foreach {buffer pin} $loads {
  puts [format "%s drives %s: hold at FF %s ps, setup at SS %s ps" $buffer $pin \
    [endpoint_slack $pin min fast] [endpoint_slack $pin max slow]]
}
puts "[expr {[llength $loads] / 2}] pins behind delay buffers."

# The planted endpoint, buffered or not
set stream [open $::env(ECO_BASE)/plant.txt]
regexp -line {^endpoint (.*)$} [read $stream] -> endpoint
close $stream
puts [format "Planted endpoint %s: hold at FF %s ps, setup at SS %s ps" $endpoint \
  [endpoint_slack $endpoint min fast] [endpoint_slack $endpoint max slow]]
exit $stage_failed
