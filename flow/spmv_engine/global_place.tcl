# spmv_engine global placement
source $::env(PROJECT_DIR)/flow/spmv_engine/views.tcl
read_sdc $::env(PROJECT_DIR)/flow/spmv_engine/flow.sdc
set_dont_use $::env(ENGINE_DONT_USE)

# Spread the top's cells around the fixed slices and RAMs, timing driven
global_placement -density 0.75 -timing_driven -skip_io
puts "global_place: [llength [get_cells *]] instances placed"

write_db $::env(ENGINE_OUT)
