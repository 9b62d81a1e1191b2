source $::env(SIGNOFF_SDC)

# The flow leaves scan_en free so that the scan paths get hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
