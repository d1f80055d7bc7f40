# spmv_engine timing of one mode and corner after the tree
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ENGINE_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
read_db $::env(ENGINE_IN)

# Read this corner's views only
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty [file dirname $::env(ENGINE_SLICE_LIB)]/spmv_slice_$view.lib

# Read the committed constraints with the tree built, so that port delays follow the tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/spmv_engine.$::env(ENGINE_MODE).sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/rc.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if { [info exists ::env(ENGINE_SPEF)] && $::env(ENGINE_SPEF) != "" } {
  read_spef $::env(ENGINE_SPEF)
} else {
  estimate_parasitics -placement
}

# Write the figures and the worst paths
set name $::env(ENGINE_MODE)_$corner
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set figures [open $::env(ENGINE_REPORTS)/corner_timing_$name.txt w]
puts $figures [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f" \
  $setup $setup_tns $hold $hold_tns]
close $figures
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(ENGINE_REPORTS)/corner_timing_$name.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $::env(ENGINE_REPORTS)/corner_timing_$name.rpt
puts [format "corner_timing: %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
  $name $setup $setup_tns $hold $hold_tns]
