# spmv_engine global placement
source $::env(PROJECT_DIR)/flow/spmv_engine/views.tcl
read_sdc $::env(PROJECT_DIR)/flow/spmv_engine/flow.sdc
set_dont_use $::env(ENGINE_DONT_USE)
set block [ord::get_db_block]

# Put the engine-level gate in the top row under the clk pin, where the tree starts
set slice [lindex [lmap inst [$block getInsts] { expr { [[$inst getMaster] getName] == "spmv_slice" ? $inst : [continue] } }] 0]
set gate ""
foreach iterm [[[$slice findITerm clk] getNet] getITerms] {
  if { [$iterm isOutputSignal] } {
    set gate [$iterm getInst]
  }
}
if { $gate == "" || ![string match ICG* [[$gate getMaster] getName]] } {
  error "global_place: the slices' clock does not come from a clock gate"
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set top_row_y [expr { [[$block getCoreArea] yMax] - [$site getHeight] }]
set gate_x [expr { (([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$gate getMaster] getWidth] / 2) / $site_width * $site_width }]
$gate setLocation $gate_x $top_row_y
$gate setPlacementStatus FIRM
puts "global_place: [$gate getName] placed under the clk pin"

# Spread the top's cells around the fixed slices and RAMs, timing driven
global_placement -density 0.75 -timing_driven -skip_io
$gate setPlacementStatus PLACED
puts "global_place: [llength [get_cells *]] instances placed"

# Return the logic that drives some pins, back to registers and ports
proc fanin_logic { iterms } {
  set cone [dict create]
  set frontier $iterms
  while { [llength $frontier] > 0 } {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      foreach driver [$net getITerms] {
        set inst [$driver getInst]
        if { ![$driver isOutputSignal] || [dict exists $cone $inst] || [[$inst getMaster] isSequential]
             || [[$inst getMaster] isBlock] } {
          continue
        }
        dict set cone $inst 1
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] } {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $cone]
}

# Gather the gate's enable logic and the engine-level flops beside the gate
# The enable takes the inbound streams' handshakes straight from the pins, which leaves it about
# half a period, and global placement spreads that logic toward the west column.
set engine_flops [lmap inst [$block getInsts] {
  expr { [string match u_clock.* [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue] } }]
set gathered [concat $engine_flops [fanin_logic [list [$gate findITerm ENA]]]]
set index 0
foreach inst $gathered {
  set offset [expr { (($index % 2) ? 1 : -1) * (2 + ($index / 2) % 20) * 1000 }]
  set row [expr { 1 + ($index / 40) % 8 }]
  $inst setLocation [expr { $gate_x + $offset }] [expr { $top_row_y - $row * [$site getHeight] }]
  incr index
}
puts "global_place: [llength $gathered] cells of the gate's enable gathered beside it"

write_db $::env(ENGINE_OUT)
