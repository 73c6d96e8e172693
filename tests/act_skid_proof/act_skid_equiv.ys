# Release 1.1's top against the top with two entries and the top without them, in Yosys.
# The run script copies the sources into src/ of its work folder and runs this there.

# release 1.1
read_slang --ignore-assertions --top mirid_dpa --blackboxed-module dpa_tile --blackboxed-module fakeram_256x128 --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_128x64 src/mirid_pkg.sv src/dpa_clock_gate.sv src/icg_model.sv src/dpa_act_feeder.sv src/dpa_act_ingress.sv src/dpa_reset_pipe.sv src/dpa_result_collector.sv src/dpa_result_egress.sv src/dpa_sequencer.sv src/dpa_skid_buffer_release1_1.sv src/dpa_wgt_feeder.sv src/dpa_wgt_ingress.sv src/mirid_dpa_release1_1.sv src/dpa_act_sram.sv src/dpa_wgt_sram.sv src/dpa_result_sram.sv src/fakeram_256x128.sv src/fakeram_256x64.sv src/fakeram7_128x64.sv src/dpa_tile.sv src/dpa_lane.sv src/dpa_product.sv src/dpa_recon.sv src/dpa_round.sv src/dpa_tile_reset.sv
rename mirid_dpa release

# two entries, as the base layers are built
read_slang --ignore-assertions -G ACT_SKID_ENTRIES=2 --top mirid_dpa --blackboxed-module dpa_tile --blackboxed-module fakeram_256x128 --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_128x64 src/mirid_pkg.sv src/dpa_clock_gate.sv src/icg_model.sv src/dpa_act_feeder.sv src/dpa_act_ingress.sv src/dpa_reset_pipe.sv src/dpa_result_collector.sv src/dpa_result_egress.sv src/dpa_sequencer.sv src/dpa_skid_buffer.sv src/dpa_wgt_feeder.sv src/dpa_wgt_ingress.sv src/mirid_dpa.sv src/dpa_act_sram.sv src/dpa_wgt_sram.sv src/dpa_result_sram.sv src/fakeram_256x128.sv src/fakeram_256x64.sv src/fakeram7_128x64.sv src/dpa_tile.sv src/dpa_lane.sv src/dpa_product.sv src/dpa_recon.sv src/dpa_round.sv src/dpa_tile_reset.sv
rename mirid_dpa entries

# no entries, the design
read_slang --ignore-assertions -G ACT_SKID_ENTRIES=0 --top mirid_dpa --blackboxed-module dpa_tile --blackboxed-module fakeram_256x128 --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_128x64 src/mirid_pkg.sv src/dpa_clock_gate.sv src/icg_model.sv src/dpa_act_feeder.sv src/dpa_act_ingress.sv src/dpa_reset_pipe.sv src/dpa_result_collector.sv src/dpa_result_egress.sv src/dpa_sequencer.sv src/dpa_skid_buffer.sv src/dpa_wgt_feeder.sv src/dpa_wgt_ingress.sv src/mirid_dpa.sv src/dpa_act_sram.sv src/dpa_wgt_sram.sv src/dpa_result_sram.sv src/fakeram_256x128.sv src/fakeram_256x64.sv src/fakeram7_128x64.sv src/dpa_tile.sv src/dpa_lane.sv src/dpa_product.sv src/dpa_recon.sv src/dpa_round.sv src/dpa_tile_reset.sv
rename mirid_dpa current

# One clock: gated registers become enable flops on clk_core
proc
memory
formalff -declockgate
opt_clean
select -assert-none t:$dlatch* t:$adlatch t:$dlatchsr
select -assert-none t:$dff* %x:+[CLK] t:$dff* %d w:clk_core %d

# Tiles and SRAM macros are cut: their inputs become outputs of each top, and their outputs inputs
select -assert-count 39 t:dpa_tile t:fakeram*
expose -evert t:dpa_tile t:fakeram*
select -assert-none t:dpa_tile t:fakeram*

# Release 1.1's top with count of u_act_skid held at 0, which make act-skid-proof proves for the
# top with two entries, and the first comparison carries over to release 1.1's
copy release release_empty
select -assert-count 1 release_empty/w:u_act_skid.count %ci1:+$dff[Q] release_empty/t:$dff %i
delete release_empty/w:u_act_skid.count %ci1:+$dff[Q] release_empty/t:$dff %i
cd release_empty
connect -set u_act_skid.count 2'b00
cd ..
opt -purge release_empty current

# Matched signals are assumed equal in the previous steps, and each is proved in the next
equiv_make release entries equiv_entries
equiv_make release_empty current equiv_current
equiv_simple -seq 2 equiv_entries equiv_current
equiv_induct -seq 2 equiv_entries equiv_current
equiv_status equiv_entries
equiv_status equiv_current
