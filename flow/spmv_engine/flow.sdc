# spmv_engine flow constraints
source $::env(ENGINE_SDC)

# Free the test controls so that the flow times and repairs the scan paths as well.
unset_case_analysis [get_ports {scan_en test_mode}]
