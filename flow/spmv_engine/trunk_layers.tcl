# spmv_engine: report whether the trunk's nets still run on the trunk layers in a routed
# database (ENGINE_IN). A report, not a gate: the tree stage's own check fails the stage when
# the trunk's wires leave M6 and M7; after the full detailed route this says whether that
# route moved them, and sign-off's timing judges what follows from it.
read_db $::env(ENGINE_IN)
source $::env(PROJECT_DIR)/flow/spmv_engine/clock_plan.tcl
source $::env(PROJECT_DIR)/flow/spmv_engine/clock_trunk_route.tcl
if { [catch { engine_check_trunk_layers } message] } {
  puts "trunk_layers: $message"
}
