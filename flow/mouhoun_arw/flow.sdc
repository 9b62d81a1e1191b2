source $::env(SIGNOFF_SDC)

# The flow leaves scan_en free so that the scan paths get hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, with the clocks stopped, so
# no setup path starts at it; the flow keeps it free only for hold repair of
# the shift paths, and sign-off times each mode with it held.
set_false_path -setup -from [get_ports scan_en]
