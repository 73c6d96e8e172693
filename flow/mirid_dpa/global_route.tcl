# mirid_dpa after global route and its repair: spare clusters for the cells that came in since the tree

# The clock stage placed the clusters over the logic that stood then. The repair at global route
# then buffers long nets wherever their routes run, and the routes of some nets between the tiles
# and the pin channels run along the die's margins, where no logic stood: in one build a buffer on a
# tile's scan-out net went into the north margin, 32.4 um from the nearest cluster. So the sweep
# runs again over the repaired logic, counting cells within 25 um of a placed cluster as covered,
# and puts new clusters into free row spans only where cells lie beyond. No later stage adds cells
# at the top. The new nets (each cluster's two tie nets) are routed globally in the same step.
source $::env(PROJECT_FLOW)/lib/spares.tcl
set ::spare_legalized 1
set block [ord::get_db_block]
set before [dict size [spare_clusters $block]]
set centers [spare_cover $block 25.0]
if {[llength $centers]} {
  global_route -start_incremental
  set clusters [spare_place_clusters $block $centers]
  spare_dont_touch 1
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_spares.rpt
  foreach cluster $clusters {
    lassign $cluster prefix x y rows
    utl::info FLW 968 [format "Added spare cluster %s at (%.1f, %.1f) um in %d row(s)." $prefix $x $y $rows]
  }
}
lassign [spare_reach $block] worst cell
utl::info FLW 967 [format "%d spare clusters before the repair's cells were covered, %d after; farthest cell %s at %.2f um." \
                     $before [dict size [spare_clusters $block]] $cell $worst]
