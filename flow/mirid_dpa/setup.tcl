# mirid_dpa after synthesis: scan flops, test enables and the flow's constraints
source $::env(PROJECT_FLOW)/lib/scan.tcl

scan_swap_flops scan_en
scan_connect_gates scan_en

# The flow leaves scan_en free, so repair buffers its fan-out and fixes hold on the shift paths.
# Sign-off holds it at 0 in func.sdc and leaves it free in shift.sdc.
unset_case_analysis [get_ports scan_en]

# scan_en alone reaches every flop of the strip and all eight tiles. Without a fanout limit,
# repair strings its buffers in series across the die (over 900 ps), so the flow sets one.
set_max_fanout 24 [current_design]
