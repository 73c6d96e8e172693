# The reset_sampled register of a finished database swapped for another threshold flavour
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(SWAP_FROM).odb
set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
  if {[string match {u_reset/reset_sampled*} [$inst getName]]} {
    set register $inst
  }
}
set master [[$register getMaster] getName]
regsub {_ASAP7_75t_[A-Z]+$} $master {} cell
foreach flavour {R L SL} {
  set other [$db findMaster ${cell}_ASAP7_75t_$flavour]
  if {$other ne "NULL" && [$other getName] ne $master} {
    break
  }
}
$register swapMaster $other
utl::info FLW 995 "[$register getName]: $master -> [$other getName]"

write_db $::env(SWAP_TO).odb
file copy -force $::env(SWAP_FROM).sdc $::env(SWAP_TO).sdc
