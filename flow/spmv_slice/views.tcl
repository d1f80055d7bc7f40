# Slice hand-off views at one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 941 "Views are written one corner a session, not for $corner."
}
set views $::env(SLICE_VIEWS)

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/spmv_slice_$corner.spef
read_spef $views/spmv_slice_$corner.spef

# Read the functional constraints without port drivers. write_timing_model would
# count a driving cell into every arc, the clock port's too, and so hide hold at the top.
proc set_driving_cell { args } {}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# Read the parasitics again, since a load set after them is timed wrongly until then
read_spef $views/spmv_slice_$corner.spef

# Report the corner's figures
source $::env(PROJECT_DIR)/flow/spmv_slice/figures.tcl
slice_figures views_$corner
report_checks -path_delay max -group_path_count 5 -digits 1 > $views/timing_$corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $views/timing_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $views/timing_$corner.rpt

# Write the timing view
write_timing_model -library_name spmv_slice_$corner -cell_name spmv_slice \
  $views/spmv_slice_$corner.lib
puts "views: $corner Liberty and SPEF written to $views"

# Write the LEF and the netlist once
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/spmv_slice.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/spmv_slice.v
  puts "views: LEF and netlist written to $views"
}
