# spmv_engine clock tree preparation
source $::env(PROJECT_DIR)/flow/spmv_engine/legalizer.tcl
set block [ord::get_db_block]

# Take the y RAMs' clock pins off the tree
# The tree builder would put the RAMs on its macro tree with the slices and clock them far
# from their flops, so each pin is hung on a leaf of the register tree once the tree stands.
set ::engine_ram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_256x32" } {
    set pin [$inst findITerm clk]
    lappend ::engine_ram_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "pre_cts: [llength $::engine_ram_clocks] y RAM clock pins taken off the tree"
