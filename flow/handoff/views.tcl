# mirid_dpa timing model at one grade and corner, in a session with that corner alone
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
source $::env(VIEWS_SDC)

# As in the tile's views, the model carries the block's own clock latency and no source latency.
set_clock_latency -source 0 [all_clocks]

set view $::env(VIEW_NAME)
set model $::env(HANDOFF_LIB)
write_timing_model -library_name mirid_dpa_$view -cell_name mirid_dpa $model
utl::info FLW 990 "Wrote the $::env(CORNERS) timing model [file tail $model] at grade $::env(GRADE)."

# Insertion to every flop and SRAM, each tile's own tree from its view included, without the OCV
# derate as in the model's clock tree path arcs
unset_timing_derate
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]
puts $report

# Each edge's block names the earliest and latest sink. The report adds an internal latency line,
# the tile's own insertion from its view, only when an end is a tile pin. Where both ends are the
# top's own flops, as on the rising edge at TT, it has none, and the tiles still count.
set insertion {}
foreach edge {rise fall} {
  if {![regexp "(?:^|\n)$edge -> $edge\n((?:\[^\n\]+\n)+)" $report -> block]} {
    utl::error FLW 991 "No $edge edge latency in the clock latency report."
  }
  set sinks {}
  set inside {0 0}
  set total {}
  set skew {}
  foreach line [split $block \n] {
    if {[regexp {^\s*([-0-9.]+)\s+network latency (\S+)$} $line -> value pin]} {
      lappend sinks $pin
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency$} $line -> early late]} {
      set inside [list $early $late]
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
      set total [list $early $late]
    } elseif {[regexp {^\s*([-0-9.]+) skew$} $line -> value]} {
      set skew $value
    }
  }
  if {[llength $sinks] != 2 || ![llength $total] || $skew eq ""} {
    utl::error FLW 996 "The $edge edge of the clock latency report did not read as expected."
  }
  dict set insertion $edge [list {*}$total $skew {*}$sinks {*}$inside]
}

# Clock tree path arcs
# write_timing_model leaves a tile's own tree out of these arcs whenever a tile flop is the earliest
# or latest sink, so they would understate the insertion by as much as that tree. They take the
# figures measured above instead, and the tool's own values go into the insertion table.
set handle [open $model]
set text [read $handle]
close $handle
set table [open $::env(HANDOFF_INSERTION) w]
puts $table [join {edge min_ps max_ps skew_ps min_sink max_sink min_inside_ps max_inside_ps written_min_ps \
  written_max_ps} \t]
set written {}
set arc {(timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([0-9.]+)}
append arc {("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")([0-9.]+)(")}
foreach {side column} {min 0 max 1} {
  set pattern [string map [list SIDE $side] $arc]
  if {[regexp -all $pattern $text] != 1} {
    utl::error FLW 992 "No single $side clock tree path arc in [file tail $model]."
  }
  regexp $pattern $text -> head rise middle fall tail
  dict set written $side [list $rise $fall]
  set rise [format %.5f [lindex [dict get $insertion rise] $column]]
  set fall [format %.5f [lindex [dict get $insertion fall] $column]]
  regsub $pattern $text "\\1$rise\\3$fall\\5" text
}
foreach edge {rise fall} {
  set index [expr {$edge eq "rise" ? 0 : 1}]
  puts $table [join [list $edge {*}[dict get $insertion $edge] [lindex [dict get $written min] $index] \
    [lindex [dict get $written max] $index]] \t]
}
close $table
set note "clk_core clock tree paths: insertion to every flop and SRAM, each tile's own tree included"
if {[regsub {(comment\s*: )"";} $text "\\1\"$note\";" text] != 1} {
  utl::error FLW 993 "No empty library comment in [file tail $model]."
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
utl::info FLW 994 "Clock tree path arcs of [file tail $model] set to the measured insertion."
