# The drill with the cell before tile_reset swapped for another threshold flavour, which the stage
# must refuse
source [file dirname [info script]]/../cases/metal_eco_drill/change.tcl
set resized [[$stretch_next getFirstOutput] getInst]
regsub {_ASAP7_75t_[A-Z]+$} [[$resized getMaster] getName] {} cell
$resized swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
