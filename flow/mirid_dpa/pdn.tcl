# mirid_dpa power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip and channel grid
# Follow-pins feed the rows. M5 and M6 run over the strip's SRAMs, which block only M1 to M4.
# Both are at a 2.7 um pitch there: at 5.4 um the single V5 cut of each M5 to M6 crossing over
# an SRAM dropped about 4 mV, and the weight SRAMs' supply missed the 2% limit (top-7).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# M7 to M9, over the whole die
# M7 leaves 95% of its tracks to the buses over the tiles. M8 and M9 carry nothing but power.
# The bumps (flow/mirid_dpa/bumps.tcl) sit on a 32.4 um grid centred on the die, three M9
# pitches. The M9 offset puts a VSS strap 6.7 um and a VDD strap 4.1 um left of every bump
# column, and the next ones 4.1 and 6.7 um right of it, so each 16 um bump lands on two straps.
set bump_pitch 32.4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set first_bump [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set m9_offset [expr {fmod($first_bump - 6.7 - $core_left, 10.8)}]
if {$m9_offset < 0} {
  set m9_offset [expr {$m9_offset + 10.8}]
}
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The deck wants every V6 cut as wide as its M7 strap, which the 0.288 um straps' bar vias
# give, and 45 nm between V6 cuts and 57 nm between V8 cuts, which the default arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Vias from the core grid's M5 stripes down to each SRAM's horizontal M4 supply straps.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

# tiles
# Vias from the M7 straps down to each tile's M6 supply pins.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells dpa_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.08
