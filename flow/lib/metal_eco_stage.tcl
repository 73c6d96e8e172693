# Metal-only ECO stage on a signed-off routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_FLOW)/lib/metal_eco.tcl
set stage_start [clock seconds]

set start [file rootname $::env(ECO_START)]
log_cmd read_db $start.odb
read_sdc $start.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Placement of the start, to hold the stage to a change in metal
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

# Edits
log_cmd global_route -start_incremental
source $::env(ECO_CHANGE)
log_cmd write_db $::env(RESULTS_DIR)/6_0_1_eco_edit.odb

# Base layers
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    utl::warn FLW 970 "$name was added by the change."
    incr added
  } elseif {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
    utl::warn FLW 971 "$name was moved or resized by the change."
    incr moved
  }
}
set removed [expr {[dict size $places] - [llength [$block getInsts]] + $added}]
if {$added + $moved + $removed > 0} {
  utl::error FLW 972 "The change is not in metal alone: $added cells added, $moved moved or resized,\
    $removed removed."
}

# Global routing of the touched nets
dict for {name net} $::eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco.rpt
log_cmd write_db $::env(RESULTS_DIR)/6_0_2_eco_global_route.odb

# Detailed routing
set drc_report $::env(REPORTS_DIR)/metal_eco_route_drc.rpt
file delete $drc_report
log_cmd detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
log_cmd write_db $::env(RESULTS_DIR)/6_0_3_eco_detailed_route.odb
if {![design_is_routed]} {
  utl::error FLW 973 "Nets are left unrouted after the ECO."
}
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [llength [lsearch -all [split [read $report] \n] "violation type*"]]
  close $report
}
if {$violations > 0} {
  utl::error FLW 974 "The ECO's detailed routing left $violations violations."
}

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing on the new extraction
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/metal_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/metal_eco.spef
}
foreach corner $::env(CORNERS) {
  utl::info FLW 975 [format "after the ECO, %s corner: setup %.2f ps, hold %.2f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

# Figures
utl::info FLW 976 "$::eco_edits pins reconnected, [dict size $::eco_cells] cells touched, [dict size $::eco_spares] of them spares,\
  [dict size $::eco_nets] nets rerouted."
utl::info FLW 977 "Spares used: [lsort [dict keys $::eco_spares]]"
utl::info FLW 978 "Nets rerouted: [lsort [dict keys $::eco_nets]]"
utl::info FLW 979 "Metal-only ECO stage took [expr {[clock seconds] - $stage_start}] s."
