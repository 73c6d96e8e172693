# dpa_tile timing views: the functional constraints without port drivers
set ::timing_views 1
source [file join [file dirname [info script]] func.sdc]

# func.sdc holds scan_en at 0. It is freed here so that the model also carries the setup and hold
# of scan_en to the SE pins and clock-gate test enables, which the top's shift mode times. The
# top's func.sdc holds the pin at 0 again, which disables those arcs there.
unset_case_analysis [get_ports scan_en]
