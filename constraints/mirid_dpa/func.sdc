# Mirid-DPA top, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# clk_core at the speed grade's period. GRADE names the grade in MHz: 1060 (943 ps, the grade of
# release 1.0) or 1120 (893 ps). The flow exports it from make (flow/grade.mk), and the sign-off
# configurations pass it as a mode variable; doc/specification.rst, Speed grades, says why one
# layout serves both. The flow copies this file into its results, so it sources nothing of its own.
if {[info exists ::GRADE]} {
  set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} else {
  error "GRADE is not set: give 1060 or 1120"
}
if {![dict exists {1060 943 1120 893} $grade]} {
  error "GRADE $grade is not a speed grade of clk_core: give 1060 or 1120"
}
create_clock -name clk_core -period [dict get {1060 943 1120 893} $grade] [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram macros have a single typical view, so their own delays take 10% each way.
set fakerams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $fakerams
set_timing_derate -late -cell_delay 1.10 $fakerams

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk_core]

# activation stream
set act_inputs [get_ports {s_axis_act_tdata[*] s_axis_act_tvalid s_axis_act_tlast}]
set_input_delay {*}$outside -max 425 $act_inputs
set_input_delay {*}$outside -min 0 $act_inputs
set_output_delay {*}$outside -max 470 [get_ports s_axis_act_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_act_tready]

# weight and configuration stream
set wgt_inputs [get_ports {s_axis_wgt_tdata[*] s_axis_wgt_tvalid s_axis_wgt_tlast s_axis_wgt_tuser}]
set_input_delay {*}$outside -max 380 $wgt_inputs
set_input_delay {*}$outside -min 0 $wgt_inputs
set_output_delay {*}$outside -max 470 [get_ports s_axis_wgt_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_wgt_tready]

# result stream
set res_outputs [get_ports {m_axis_res_tdata[*] m_axis_res_tvalid m_axis_res_tlast}]
set_output_delay {*}$outside -max 470 $res_outputs
set_output_delay {*}$outside -min 0 $res_outputs
set_input_delay {*}$outside -max 425 [get_ports m_axis_res_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_res_tready]

# rst_n lands in a reset register beside its pin, so the accelerator's reset tree
# gets most of the cycle (600 ps) and the inside keeps the rest for one wire.
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# The scan pins carry no function in this mode, and the column chains end at the top tiles,
# about 400 um of wire from their south pins. A nominal 100 ps outside keeps them constrained.
set_input_delay {*}$outside -max 100 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
