# Netlists of one level with and without its physical cells, and for the top its abstract
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Physical cells: the fill, decap and tap masters, which have no signal pin
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {![dict exists $used [$cell getName]]} {
      continue
    }
    set signals 0
    foreach term [$cell getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$cell getName]
      utl::info FLW 985 "Physical cell [$cell getName]: [dict get $used [$cell getName]] instances."
    }
  }
}
if {![llength $physical]} {
  utl::error FLW 986 "No fill, decap or tap cell in [$block getName]."
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL)
utl::info FLW 987 "Wrote [file tail $::env(HANDOFF_NETLIST)] and [file tail $::env(HANDOFF_PHYSICAL)]."

# Abstract
# The supply nets' pins come from the grid's M9 straps, and every layer the block occupies,
# M1 to M9, is blocked over its whole extent.
if {[env_var_exists_and_non_empty HANDOFF_LEF]} {
  foreach net {VDD VSS} {
    set layers {}
    foreach term [[$block findNet $net] getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    if {"M9" ni $layers} {
      utl::error FLW 988 "$net has no pin on M9."
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  utl::info FLW 989 "Wrote the abstract [file tail $::env(HANDOFF_LEF)]."
}

# Spare cells for metal-only ECOs, with the net on each output where an ECO has used one
set units [[$block getTech] getDbUnitsPerMicron]
set spares [open $::env(HANDOFF_SPARES) w]
puts $spares "instance\tmaster\tx_um\ty_um\torientation\toutput_net"
set count 0
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]] {
  set inst [$block findInst $inst]
  lassign [$inst getLocation] x y
  set output -
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
      set output [[$pin getNet] getName]
    }
  }
  puts $spares [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
                  [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient] $output]
  incr count
}
close $spares
if {!$count} {
  utl::error FLW 990 "No spare cells in [$block getName]."
}
utl::info FLW 991 "Wrote $count spare cells to [file tail $::env(HANDOFF_SPARES)]."
