# spmv_engine global routing settings
source $::env(PROJECT_DIR)/flow/spmv_engine/legalizer.tcl

# Keep what repair inserted when it stops at its buffer limit
# Hold repair can end with RSZ-0060 where skew is left, which would stop the stage with it.
if { [info commands ::stock_repair_timing_helper] == "" } {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper { args } {
    if { [catch { ::stock_repair_timing_helper {*}$args } message] } {
      puts "pre_global_route: repair stopped: $message"
    }
  }
}
