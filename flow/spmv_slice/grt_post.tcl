# Slice figures after global route
source $::env(PROJECT_DIR)/flow/spmv_slice/figures.tcl
slice_figures grt
