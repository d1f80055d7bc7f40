# spmv_engine timing at SS from the committed constraints
source $::env(PROJECT_DIR)/flow/spmv_engine/views.tcl
set mode $::env(ENGINE_MODE)
read_sdc $::env(PROJECT_DIR)/constraints/spmv_engine.$mode.sdc
estimate_parasitics -placement

# Report slack, the worst paths and what is left unconstrained
set report $::env(ENGINE_REPORTS)/timing_$mode.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set figures [open $::env(ENGINE_REPORTS)/timing_$mode.txt w]
puts $figures "setup_wns_ps [format %.1f [expr { min(0, $setup) }]]"
puts $figures "setup_worst_slack_ps [format %.1f $setup]"
puts $figures "setup_tns_ps [format %.1f $tns]"
puts $figures "hold_worst_slack_ps [format %.1f $hold]"
close $figures
puts "timing: $mode setup [format %.1f $setup] ps, TNS [format %.1f $tns] ps, hold [format %.1f $hold] ps"
