# Slice clock tree preparation

# Keep the listed Vt flavours out of every repair from here on
if { $::env(SLICE_REPAIR_DONT_USE) != "" } {
  set_dont_use $::env(SLICE_REPAIR_DONT_USE)
}

# Move the slice-level gate to the clock pin at the north edge centre, so that it
# heads the tree. The detailed placement after the tree legalizes it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set gate [$block findInst $::env(SLICE_CLOCK_GATE)]
if { $gate == "NULL" } {
  utl::error FLW 931 "The slice clock gate $::env(SLICE_CLOCK_GATE) is missing."
}
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set core [$block getCoreArea]
set gate_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$gate getMaster] getWidth] / 2 }]
set gate_y [expr { [$core yMax] - round(3 * 0.27 * $micron) }]
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED
puts [format "Slice clock gate at (%.2f, %.2f) um" \
  [expr { $gate_x / double($micron) }] [expr { $gate_y / double($micron) }]]

# Take the x RAMs' clock pins off their nets. The tree builder would otherwise give
# them a macro tree of their own, clocked well ahead of the registers.
set ::slice_ram_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::slice_ram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "Took [llength $::slice_ram_clocks] RAM clock pins off the clock nets"

# Split the nets that cross the RAM row
source $::env(PROJECT_DIR)/flow/spmv_slice/ram_row_nets.tcl
