# spmv_engine flow constraints
source $::env(ENGINE_SDC)

# Free scan_en so that the flow times and repairs the shift paths as well.
# test_mode stays low, since with it high every reset pin becomes a data input to all flops.
unset_case_analysis [get_ports scan_en]
