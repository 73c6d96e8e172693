# Mirid-DPA top, scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# clk_core, shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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

# scan chains and scan enable
# The tester gets a fifth of the 10 ns shift period on each side of the chains.
# scan_en is left free in this mode so that its tree to every SE pin and clock-gate test
# enable, the tiles' included, is timed at the shift period with the same budget. The D inputs
# and clock-gate enables are timed at 10 ns either way.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# streams and reset
# These pins stay still during shift. They take the same fifth of the period so that
# every endpoint stays constrained.
set other_inputs [get_ports {
  s_axis_act_tdata[*] s_axis_act_tvalid s_axis_act_tlast
  s_axis_wgt_tdata[*] s_axis_wgt_tvalid s_axis_wgt_tlast s_axis_wgt_tuser
  m_axis_res_tready rst_n
}]
set_input_delay {*}$outside -max 2000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set other_outputs [get_ports {
  s_axis_act_tready s_axis_wgt_tready
  m_axis_res_tdata[*] m_axis_res_tvalid m_axis_res_tlast
}]
set_output_delay {*}$outside -max 2000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
