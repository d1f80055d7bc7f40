# Engine ECO on the routed database: setup, slew, capacitance and hold repair on the base
# route's extracted parasitics, in one session; the changed nets are routed in detail by a
# session of their own (flow/spmv_slice/eco_route.tcl)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/common/eco_edit.tcl
source $::env(PROJECT_DIR)/flow/spmv_engine/hold_cells.tcl
read_db $::env(ENGINE_ECO_INPUT)
source $::env(PROJECT_DIR)/flow/common/rc.tcl
source $::env(PROJECT_DIR)/flow/spmv_engine/pre_final_report.tcl
set block [ord::get_db_block]

# Read the routed top's parasitics from the base route's views, and its constraints; each
# slice is timed by its Liberty view
eco_read_timing $::env(ENGINE_ECO_PARASITICS) spmv_engine $::env(PROJECT_DIR)/flow/spmv_engine/flow.sdc

proc eco_figures { stage } {
  puts [format "eco: %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d slew and %d capacitance violations" \
    $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_figures before

# Repair slew and capacitance, then setup, then hold with the kit's hold buffers free; the
# cells are counted once the fill is gone
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
eco_record
set cells_before [llength [$block getInsts]]
global_route -start_incremental -allow_congestion
repair_design -slew_margin $::env(ENGINE_ECO_SLEW_MARGIN) -cap_margin $::env(ENGINE_ECO_CAP_MARGIN) -verbose
eco_figures repaired_design
repair_timing_helper -setup
eco_figures repaired_setup
# Keep setup above its own margin while buffering for hold
engine_repair_hold -hold_margin $::env(ENGINE_ECO_HOLD_MARGIN) -setup_margin $::env(ENGINE_ECO_SETUP_MARGIN) \
  -max_buffer_percent $::env(ENGINE_HOLD_BUFFER_PERCENT)
eco_figures repaired_hold
puts "eco: [expr { [llength [$block getInsts]] - $cells_before }] cells added"

# Legalize the new and resized cells only, and destroy the changed nets' wires
eco_legalize {500 200}
lassign [eco_destroy_changed_wires] changed destroyed
puts "eco: $changed nets changed, $destroyed routed wires destroyed"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Write the edited database for the route's own session
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
puts "eco: 6_0_eco.odb and 6_0_eco.sdc written to $::env(RESULTS_DIR)"
