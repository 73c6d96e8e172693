# One mode's constraints at one grade and corner, as the sign-off applies them to this layout, in plain SDC
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF)

# The port budgets are set against the built tree, as in the sign-off's sessions.
set ::clock_tree_built 1
source $::env(MODE_SDC)

# The reference register of every port budget is the one nearest the mean clock arrival at this
# corner, so each corner has a file of its own.
set written $::env(HANDOFF_SDC).tmp
write_sdc -no_timestamp $written
set handle [open $written]
set text [read $handle]
close $handle
file delete $written

# A title line, and the units, which OpenSTA checks against the Liberty it has read
set mode [file rootname [file tail $::env(MODE_SDC)]]
set design [[ord::get_db_block] getName]
set corner [string toupper $::env(HANDOFF_CORNER)]
set handle [open $::env(HANDOFF_SDC) w]
puts $handle "# $design, grade $::env(GRADE), $mode mode at $corner: constraints/$design/$mode.sdc on the hand-off\
  layout and SPEF"
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle $text
close $handle
utl::info FLW 995 "Wrote [file tail $::env(HANDOFF_SDC)]."
