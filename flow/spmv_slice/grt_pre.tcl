# Slice global route preparation

# Keep the listed Vt flavours out of the repairs on global route parasitics
if { $::env(SLICE_REPAIR_DONT_USE) != "" } {
  set_dont_use $::env(SLICE_REPAIR_DONT_USE)
}

# Derate the vertical layers less than the platform does, since the nets that
# leave a pin channel need nearly every M3 and M5 track of its mouth
set_global_routing_layer_adjustment M3 $::env(SLICE_VERTICAL_ADJUSTMENT)
set_global_routing_layer_adjustment M5 $::env(SLICE_VERTICAL_ADJUSTMENT)

# Split the nets that the hold buffers have led across the RAM row again, and
# legalize the new buffers
source $::env(PROJECT_DIR)/flow/spmv_slice/ram_row_nets.tcl
detailed_placement

# Leave repair after global route to grt_post.tcl, whose legalizer reaches farther
set ::env(SKIP_INCREMENTAL_REPAIR) 1
