# Setup paths of a level at the SDC's grade, sorted by class, at the slow corner (openroad, in the flow)
# Reads one database of the flow (placed, clock tree or routed), times it with the functional SDC
# at the GRADE given (OCV derates, uncertainty, scan flops and clock gates in, clocks propagated
# once a tree is built, ideal before), on the flow's extraction or on placement estimates, and
# writes the worst slack, the endpoints below zero and the worst path of each class.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set level $::env(DESIGN_NAME)
set out_dir $::env(STUDY_OUT)
file mkdir $out_dir
read_db [file join $::env(RESULTS_DIR) $::env(STUDY_ODB)]

if {$::env(STUDY_PARASITICS) eq "placement"} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  read_spef [file join $::env(RESULTS_DIR) $::env(STUDY_PARASITICS)]
}
set tree [expr {[llength [get_cells -quiet -hierarchical clock_*]] > 0 || $::env(STUDY_ODB) ne "3_place.odb"}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(STUDY_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks clk_core] period]

# Classes, the first rule that matches wins
proc path_class {start end end_pin} {
  global level
  if {[string first / $start] < 0} {
    return "port in"
  }
  if {[string first / $end] < 0} {
    return "port out"
  }
  set end_master [get_property [get_cells -of_objects [get_pins $end_pin]] ref_name]
  if {[string match ICG* $end_master]} {
    return "clock-gate enable"
  }
  set start_master [get_property [get_cells -of_objects [get_pins $start]] ref_name]
  if {[string match fakeram* $start_master] || [string match fakeram* $end_master]} {
    return "SRAM access"
  }
  if {[string match dpa_tile* $start_master] || [string match dpa_tile* $end_master]} {
    return "tile pins"
  }
  if {$level eq "dpa_tile"} {
    if {[string match u_recon/* $start] || [string match u_recon/* $end]} {
      return "reconstruction"
    }
    if {[regexp {u_lane/(operand|addend|forward|forward_select|g_bin)} $end]} {
      return "bin read-modify-write"
    }
    return "lane S0 to S2"
  }
  regexp {^(u_[a-z_0-9]+)/} $end -> module
  if {![info exists module]} {
    set module "top"
  }
  return "top logic, $module"
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max 150]
set classes {}
foreach path $paths {
  set slack [get_property $path slack]
  set end_pin [get_full_name [get_property $path endpoint]]
  set start_pin [get_full_name [get_property $path startpoint]]
  set class [path_class $start_pin $end_pin $end_pin]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create worst $slack count 0 negative 0 pin $end_pin]
  }
  dict with classes $class {
    incr count
    if {$slack < 0} {
      incr negative
    }
    if {$slack < $worst} {
      set worst $slack
      set pin $end_pin
    }
  }
}

set summary [open [file join $out_dir summary.tsv] w]
puts $summary "# $level, $::env(STUDY_ODB), parasitics $::env(STUDY_PARASITICS), period $period ps,\
 clocks [expr {$tree ? "propagated" : "ideal"}]"
puts $summary "class\tworst_ps\tendpoints_below_150ps\tendpoints_below_0"
set order [lsort -real -index 1 [lmap {class info} $classes {list $class [dict get $info worst]}]]
set rpt_file [file join $out_dir paths.rpt]
file delete $rpt_file
foreach item $order {
  set class [lindex $item 0]
  set info [dict get $classes $class]
  puts $summary [format "%s\t%.1f\t%d\t%d" $class [dict get $info worst] [dict get $info count] \
    [dict get $info negative]]
  set pin [dict get $info pin]
  if {[string first / $pin] < 0} {
    set to [get_ports $pin]
  } else {
    set to [get_pins $pin]
  }
  report_checks -path_delay max -to $to -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 >> $rpt_file
}
close $summary
puts [exec cat [file join $out_dir summary.tsv]]
