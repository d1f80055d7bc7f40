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

# Find the engine-level gate, which drives the slices' clock pins
set slice_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "spmv_slice" } {
    lappend slice_pins [$inst findITerm clk]
  }
}
set gate ""
foreach iterm [[[lindex $slice_pins 0] getNet] getITerms] {
  if { [$iterm isOutputSignal] } {
    set gate [$iterm getInst]
  }
}
if { $gate == "" || ![string match ICG* [[$gate getMaster] getName]] } {
  error "pre_cts: the slices' clock does not come from a clock gate"
}
set gate_location [lmap value [$gate getLocation] { ord::dbu_to_microns $value }]

# Root the branches below on the tree's own BUFx12
# The tree builder then takes the port net, the gate's net and the two new nets for built
# (CTS-0105), and only its repair of long clock wires buffers them. Built as trees from
# BUFx12f roots, they left the registers at 1.44 ns on average at SS, against 1.10 ns here
# and 1.21 ns with no branches split off at all.
set root_buffer BUFx12_ASAP7_75t_L

# Give the gate the clock port to itself
# Left among the ungated registers across the strip, the gate sat four buffer levels down
# the port's tree. Behind a buffer of their own, those registers get a tree whose root the
# balancer can delay as a whole.
set port_loads {}
foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
  if { [$iterm isInputSignal] && [$iterm getInst] != $gate } {
    lappend port_loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
insert_buffer -buffer_cell $root_buffer -load_pins $port_loads -location $gate_location \
  -buffer_name free_clock_root -net_name free_clock
puts "pre_cts: [llength $port_loads] ungated clock pins moved behind free_clock_root"

# Give the slices a branch of their own from the gate
# On one tree with the top's clock gates, a slice's latency from its view would set the
# gates' arrival too, and the balancer would then delay every gate's branch. On their own
# branch, the slices are reached first and the rest of the tree is delayed at its root.
insert_buffer -buffer_cell $root_buffer \
  -load_pins [lmap pin $slice_pins { sta::find_pin "[[$pin getInst] getName]/clk" }] \
  -location $gate_location -buffer_name slice_clock_root -net_name slice_clock
puts "pre_cts: [llength $slice_pins] slice clock pins moved behind slice_clock_root"
