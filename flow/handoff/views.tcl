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

# Insertion in this session, each tile's own tree from its model, without the OCV derate as in the
# model's clock tree path arcs
unset_timing_derate
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]
puts $report

set abstract {}
foreach edge {rise fall} {
  if {![regexp "(?:^|\n)$edge -> $edge\n((?:\[^\n\]+\n)+)" $report -> block]
      || ![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $block -> early late]} {
    utl::error FLW 991 "No $edge edge latency in the clock latency report."
  }
  dict set abstract $edge [list $early $late]
}

# Insertion timed flat at this corner, the tile netlist and SPEF under every tile instance
set handle [open $::env(HANDOFF_FLAT)]
set lines [split [string trim [read $handle]] \n]
close $handle
set columns {edge min_ps max_ps skew_ps min_sink max_sink top_min_ps top_max_ps tiles_min_ps tiles_max_ps}
if {[lindex $lines 0] ne [join $columns \t] || [llength $lines] != 3} {
  utl::error FLW 996 "[file tail $::env(HANDOFF_FLAT)] is not a table of $columns with a rise and a fall row."
}
set flat {}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  dict set flat [lindex $fields 0] [lrange $fields 1 5]
}
if {[lsort [dict keys $flat]] ne {fall rise}} {
  utl::error FLW 996 "[file tail $::env(HANDOFF_FLAT)] has no rise and fall rows."
}

# Clock tree path arcs
# write_timing_model ends an arc at a tile pin whenever a tile flop is the earliest or latest sink.
# Even with the tile's own tree added, as this session's report does, the arcs fall short of the
# flops, because the tile's model counts from an ideal edge at its pin and the top's tree delivers
# a slower one. The arcs therefore take the flat figures, and the tool's own values and this
# session's go into the insertion table.
set handle [open $model]
set text [read $handle]
close $handle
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
  set rise [format %.5f [lindex [dict get $flat rise] $column]]
  set fall [format %.5f [lindex [dict get $flat fall] $column]]
  regsub $pattern $text "\\1$rise\\3$fall\\5" text
}

set table [open $::env(HANDOFF_INSERTION) w]
puts $table [join {edge min_ps max_ps skew_ps min_sink max_sink abstract_min_ps abstract_max_ps written_min_ps \
  written_max_ps} \t]
foreach edge {rise fall} index {0 1} {
  puts $table [join [list $edge {*}[dict get $flat $edge] {*}[dict get $abstract $edge] \
    [lindex [dict get $written min] $index] [lindex [dict get $written max] $index]] \t]
}
close $table

set note "clk_core clock tree paths: insertion to every flop and SRAM, timed flat with the tile netlists"
if {[regsub {(comment\s*: )"";} $text "\\1\"$note\";" text] != 1} {
  utl::error FLW 993 "No empty library comment in [file tail $model]."
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
utl::info FLW 994 "Clock tree path arcs of [file tail $model] set to the flat insertion."
