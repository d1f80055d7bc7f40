# spmv_engine tap cells
source $::env(PROJECT_DIR)/flow/spmv_engine/views.tcl

# Cut the rows around the macros and insert taps with the shared step
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MACRO_ROWS_HALO_X) 1.08
set ::env(MACRO_ROWS_HALO_Y) 0.54
set ::env(ROW_MIN_WIDTH) 3.0
set ::env(TAP_DISTANCE) 25
source $::env(PROJECT_DIR)/flow/common/tapcell.tcl
puts "tapcell: [llength [get_cells -filter "ref_name == TAPCELL_ASAP7_75t_R" *]] tap and end cells"

write_db $::env(ENGINE_OUT)
