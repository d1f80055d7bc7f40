# spmv_engine detailed placement
source $::env(PROJECT_DIR)/flow/spmv_engine/views.tcl

# Legalize on the rows and check
detailed_placement
optimize_mirroring
check_placement -verbose
puts "detail_place: placement legal"

write_db $::env(ENGINE_OUT)
