# Mirid-DPA top timing views: the functional constraints without port drivers, and scan_en free

# func.sdc is read with set_driving_cell switched off, because write_timing_model would add the
# clock port's driver to every arc of the model.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# The model keeps the scan arcs too. The chip's own functional mode holds scan_en at 0.
unset_case_analysis [get_ports scan_en]
