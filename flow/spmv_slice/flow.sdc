# spmv_slice flow constraints
source $::env(LEVEL_SDC)

# Free the test controls so that the flow times and repairs the scan paths as well.
unset_case_analysis [get_ports {scan_en test_mode}]
