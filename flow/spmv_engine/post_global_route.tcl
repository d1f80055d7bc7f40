# spmv_engine figures on global-route parasitics
source $::env(PROJECT_DIR)/flow/spmv_engine/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/spmv_engine/clock_plan.tcl
source $::env(PROJECT_DIR)/flow/spmv_engine/clock_trunk_route.tcl

# Read the constraints again, so that the port delays count from the routed tree, with the
# trunk's parasitics from its own route over the global route's estimate
engine_estimate global_routing
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/spmv_engine/flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set trial [expr { [info exists ::env(ENGINE_GRT_TRIAL)] && $::env(ENGINE_GRT_TRIAL) != "" }]

# Repair on the first route's parasitics, and route what the repair changed incrementally
# The resizer reroutes the nets it changes itself; the cells that detailed placement moves
# are rerouted by an incremental pass around it, as in the flow's own repair. Those reroutes
# keep their overflow (-allow_congestion; global_route sets the allowance anew at every
# call), and the last pass reports what is left, which the figures below count: the gate
# before detailed routing refuses any.
# A second full route after repair is not used: on the corrected parasitics it kept overflow
# after 30 rounds in the band's centre, where the first route had none, and it detoured the
# trunk's legs on an earlier flow (the slices' clock pins then came 105 ps apart).
# The trunk's nets keep the wires of the tree stage, which no incremental pass touches.
set ::engine_route_report ""
if { !$trial } {
  grt::set_allow_congestion 1
  engine_estimate global_routing
  repair_design_helper
  global_route -start_incremental -allow_congestion
  detailed_placement
  global_route -end_incremental -allow_congestion
  engine_estimate global_routing
  repair_timing_helper -setup
  set cells_before [llength [$block getInsts]]
  engine_repair_hold -max_buffer_percent $::env(ENGINE_HOLD_BUFFER_PERCENT)
  puts "post_global_route: [expr { [llength [$block getInsts]] - $cells_before }] cells added by hold repair on the first route"
  global_route -start_incremental -allow_congestion
  detailed_placement
  tee -variable ::engine_route_report { global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt }
  check_placement -verbose
  engine_estimate global_routing
  puts [format "post_global_route: after repair and its incremental routes, setup %.1f ps, hold %.1f ps, worst of both corners" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Compare the registers' clock arrivals with the tree's placement estimate
set registers [register_clock_pins clk]
engine_estimate placement
set estimated [lmap pin $registers { get_property $pin arrival_max_rise }]
engine_estimate global_routing
set routed [lmap pin $registers { get_property $pin arrival_max_rise }]
set worst_ratio 0
foreach before $estimated after $routed {
  set ratio [expr { abs($after - $before) / max($before, 1.0) }]
  set worst_ratio [expr { max($worst_ratio, $ratio) }]
}
set mean_before [expr { [tcl::mathop::+ {*}$estimated] / [llength $estimated] }]
set mean_after [expr { [tcl::mathop::+ {*}$routed] / [llength $routed] }]
puts [format "post_global_route: clock arrivals at SS, mean %.0f ps against %.0f ps estimated (%+.1f%%), worst register off its estimate by %.1f%%" \
  $mean_after $mean_before [expr { 100 * ($mean_after - $mean_before) / $mean_before }] [expr { 100 * $worst_ratio }]]
set plan [report_clock_plan post_global_route $::env(ENGINE_SLICE_VIEW_DIR)]

# Timing at both corners
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "post_global_route: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), worst of both corners" \
  $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  $hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts [format "post_global_route: %d slew and %d capacitance violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
# Count the overflow left
# A trial keeps its first route's overflow, whose congestion report counts the routing cells
# with overflow; the router writes that report only where there is overflow, and a trial
# route of no rounds has always had some, so a trial without the report fails. After
# repair, the last incremental pass's own congestion table gives the total overflow, and a
# stage without that table fails.
if { $trial } {
  set report $::env(REPORTS_DIR)/congestion.rpt
  if { ![file exists $report] } {
    error "post_global_route: no congestion report from the trial route"
  }
  set file [open $report]
  set overflow [regexp -all {violation type} [read $file]]
  close $file
} else {
  if { ![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} \
         $::engine_route_report -> overflow] } {
    write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
    error "post_global_route: no congestion table from the incremental route after repair"
  }
}
puts "post_global_route: overflow $overflow[expr { $trial ? " routing cells, a trial route" : " in total after repair" }]"
set figures [open $::env(REPORTS_DIR)/5_1_grt_figures.txt w]
puts $figures [format "setup_ps %.1f\nhold_ps %.1f\noverflow %d\ntrial %d" $setup $hold $overflow $trial]
foreach corner { slow fast } {
  puts $figures [format "port_skew_%s_ps %.1f" $corner [dict get $plan $corner port_skew]]
  puts $figures [format "slice_spread_%s_ps %.1f" $corner [dict get $plan $corner slice_spread]]
  puts $figures [format "top_minus_slices_%s_ps %.1f" $corner [dict get $plan $corner top_minus_slices]]
}
close $figures
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $::env(REPORTS_DIR)/5_1_grt_timing.rpt
