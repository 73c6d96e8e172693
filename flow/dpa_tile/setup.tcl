# dpa_tile after synthesis: scan flops, test enables and the flow's constraints
source $::env(PROJECT_FLOW)/lib/scan.tcl

scan_swap_flops scan_en
scan_connect_gates scan_en

# The flow leaves scan_en free, so repair buffers its fan-out and fixes hold on the shift paths.
# Sign-off holds it at 0 in func.sdc and leaves it free in shift.sdc.
unset_case_analysis [get_ports scan_en]
