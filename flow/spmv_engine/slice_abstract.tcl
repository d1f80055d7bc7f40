# spmv_slice abstract for the engine, one corner a session
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SLICE_CORNER)
set source $::env(SLICE_SOURCE)
read_db $source

# Read this corner's views only, so that every arc comes from one corner
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
source $::env(PROJECT_DIR)/flow/common/rc.tcl

# Read the slice's functional constraints without a port driver.
# write_timing_model would count the driver's delay into every arc.
read_sdc $::env(PROJECT_DIR)/constraints/spmv_slice.func.sdc
set_drive 0 [all_inputs]

# Take parasitics and clocks from the stage that the database reached
set spef [file rootname $source].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { [regexp {^[456]_} [file tail $source]] } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view, and the LEF once
set view $::env(SLICE_OUT)/spmv_slice_$::env(SLICE_VIEW).lib
write_timing_model -library_name spmv_slice_$corner -cell_name spmv_slice $view
puts "slice_abstract: $corner view of [file tail $source] written"

# Drop the clock latency of a slice without a tree
# The model traces the unbuffered clock net (about 3 ns at SS), and the engine's tree builder
# would balance its registers against it. A slice without a tree has an ideal clock.
if { ![regexp {^[456]_} [file tail $source]] } {
  set file [open $view]
  set text [read $file]
  close $file
  set dropped [regsub -all {\n *timing\(\) \{\n *timing_sense : positive_unate;\n *timing_type : (min|max)_clock_tree_path;\n(?:[^\n]*\n){6} *\}} $text {} text]
  set file [open $view w]
  puts -nonewline $file $text
  close $file
  puts "slice_abstract: $dropped clock latency arcs dropped from the view of an untreed slice"
}
if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_OUT)/spmv_slice.lef

  # Record the cell and RAM area that the engine's utilization counts
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![string match TAPCELL* [$master getName]] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL} } {
      set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    }
  }
  set content [open $::env(SLICE_OUT)/content_um2.txt w]
  puts $content [format %.1f $area]
  close $content
  puts "slice_abstract: LEF written, [format %.0f $area] um2 of cells and RAMs"
}
