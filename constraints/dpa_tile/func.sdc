# dpa_tile, functional mode (ps, fF)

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

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable held low: this is the functional mode, and shift.sdc times the other value.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The timing views are written without drivers, since write_timing_model would add the clock port's driver to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Weight bus, south in and north out
set_input_delay {*}$outside -max 500 [get_ports {wgt_in_data[*] wgt_in_valid wgt_in_last}]
set_input_delay {*}$outside -min 0 [get_ports {wgt_in_data[*] wgt_in_valid wgt_in_last}]
set_output_delay {*}$outside -max 500 [get_ports {wgt_out_data[*] wgt_out_valid wgt_out_last}]
set_output_delay {*}$outside -min 0 [get_ports {wgt_out_data[*] wgt_out_valid wgt_out_last}]

# Activation in and results out, center channel
set_input_delay {*}$outside -max 600 [get_ports {act_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {act_in_data[*]}]
set_output_delay {*}$outside -max 600 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# Reset and scan
set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
