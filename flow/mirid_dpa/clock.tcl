# mirid_dpa after the clock tree: constraints against the built tree, then timing repair

# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# func.sdc holds scan_en at 0 again, so free it for the hold repair of the shift paths.
unset_case_analysis [get_ports scan_en]

# scan_en switches only between shift and capture, never within the cycle that this repair works
# to, so the setup of its paths is left out here. Hold does not depend on the period, so repair keeps
# the SE pins above the hold margin too, as in the tile: with the spare clusters the strip's clock
# came up to 28 ps later, and scan_en missed hold at SE pins of the result egress by 27 ps in shift.
set_false_path -setup -from [get_ports scan_en]

# Spare clusters over the top's own logic: the strip, the center channel and the clock's way in
# along the north edge. They are placed once the tree stands, since its buffers are logic that a
# fix may need to reach, into the free row spans of the legalized design. Each cluster covers 25 um,
# inside the 30 um that the specification allows.
source $::env(PROJECT_FLOW)/lib/spares.tcl
set ::spare_legalized 1
set clusters [spare_place_clusters [ord::get_db_block] [spare_cover [ord::get_db_block] 25.0]]
spare_dont_touch 1
utl::info FLW 966 "Placed [llength $clusters] spare clusters over the top's logic."

# Repair and legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
