# Tile reset held for a third edge, built from spares (dpa_tile_reset.sv beside this file)

proc drill_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 990 "[llength $found] registers match $pattern, not one."
  }
  return [lindex $found 0]
}

set sampled [drill_register {u_reset/reset_sampled*}]
set stretch [drill_register {u_reset/tile_reset*}]

# The flops keep the register's value and drive QN, so reset_sampled's own output is inverted.
set sampled_n [[$sampled findITerm QN] getNet]
set stretch_next [[$stretch findITerm D] getNet]
set clock [[$sampled findITerm CLK] getNet]

# reset_held <= reset_sampled
set held [eco_take_spare flop [list $sampled $stretch]]
set sampled_inverter [eco_take_spare inv [list $sampled $held]]
set sampled_true [eco_new_net u_reset/reset_sampled_eco]
eco_connect [$sampled_inverter findITerm A] $sampled_n
eco_connect [$sampled_inverter findITerm Y] $sampled_true
eco_connect [$held findITerm D] $sampled_true
eco_connect [$held findITerm CLK] $clock
set held_n [eco_new_net u_reset/reset_held_n]
eco_connect [$held findITerm QN] $held_n

# tile_reset <= next || reset_held, as a NAND of both inverted
set next_inverter [eco_take_spare inv [list $stretch]]
set next_n [eco_new_net u_reset/tile_reset_next_n]
eco_connect [$next_inverter findITerm A] $stretch_next
eco_connect [$next_inverter findITerm Y] $next_n
set merge [eco_take_spare nand2 [list $stretch $held]]
set stretched [eco_new_net u_reset/tile_reset_next_eco]
eco_connect [$merge findITerm A] $next_n
eco_connect [$merge findITerm B] $held_n
eco_connect [$merge findITerm Y] $stretched
eco_connect [$stretch findITerm D] $stretched
