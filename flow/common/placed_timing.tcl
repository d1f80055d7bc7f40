# Placed timing at the slow corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Time the functional mode as signed off, with the test controls held
read_sdc $::env(LEVEL_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Summarize setup and hold
set report $::env(REPORTS_DIR)/3_timing_ss.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set summary [format "corner %s wns %.1f ps tns %.1f ps hold %.1f ps" $::env(CORNER) $wns $tns $hold]
puts $summary

# Write the worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields { fanout cap slew } -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set output [open $::env(REPORTS_DIR)/3_timing_ss.txt w]
puts $output $summary
close $output
puts "Paths written to $report"
