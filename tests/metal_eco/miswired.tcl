# The drill with tile_reset's D on the inverter's output in place of the NAND's
source [file dirname [info script]]/../cases/metal_eco_drill/change.tcl
eco_connect [$stretch findITerm D] $next_n
