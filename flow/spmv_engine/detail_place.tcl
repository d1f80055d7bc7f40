# spmv_engine detailed placement
source $::env(PROJECT_DIR)/flow/spmv_engine/views.tcl
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr { round(1.08 * [$block getDbUnitsPerMicron]) }]

# Return the macro whose halo holds a point, if any
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? [$inst getBBox] : [continue] } }]
proc macro_at { x y } {
  global macros halo
  foreach box $macros {
    if { $x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo } {
      return $box
    }
  }
  return ""
}

# Move the cells over a macro out by the shortest way, over the free rows beyond its edge.
# Global placement leaves some cells just inside the slices' north edges, and repair puts its
# long-wire buffers on the nets' routes there. Each cell goes to the next of the free rows past
# the edge in turn, so that the legalizer finds room within a few rows and never searches the strip.
set moved 0
set turn 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] } {
    continue
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set box [macro_at [expr { $x + $width / 2 }] [expr { $y + $row_height / 2 }]]
  if { $box == "" } {
    continue
  }
  set rows_beyond [expr { max(1, min(24, ([$core_box yMax] - [$box yMax] - $halo) / $row_height - 1)) }]
  set step [expr { $turn % $rows_beyond }]
  set candidates [list \
    [list $x [expr { [$box yMax] + $halo + $step * $row_height }]] \
    [list [expr { [$box xMin] - $halo - $width - $step * 270 }] $y] \
    [list [expr { [$box xMax] + $halo + $step * 270 }] $y] \
    [list $x [expr { [$box yMin] - $halo - ($step + 1) * $row_height }]]]
  set best ""
  foreach candidate $candidates {
    lassign $candidate new_x new_y
    if { $new_x < [$core_box xMin] || $new_x + $width > [$core_box xMax]
         || $new_y < [$core_box yMin] || $new_y + $row_height > [$core_box yMax]
         || [macro_at [expr { $new_x + $width / 2 }] [expr { $new_y + $row_height / 2 }]] != "" } {
      continue
    }
    set distance [expr { abs($new_x - $x) + abs($new_y - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $new_x $new_y]
    }
  }
  if { $best != "" } {
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
    incr turn
  }
}
puts "detail_place: $moved cells moved off the macros"

# Legalize on the rows
detailed_placement -max_displacement {100 20}

# Repair the wires that legalization stretched, and legalize the new buffers
read_sdc $::env(PROJECT_DIR)/flow/spmv_engine/flow.sdc
set_dont_use $::env(ENGINE_DONT_USE)
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 150
detailed_placement -max_displacement {100 20}
optimize_mirroring
check_placement -verbose
puts "detail_place: placement legal"

# Record the utilization as the specification counts it: the top's cells, each slice's cells
# and RAMs, and the y RAMs, over the core
set cell_area 0.0
set macro_area 0.0
set slices 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master getName] == "spmv_slice" } {
    incr slices
  } elseif { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set content [expr { $cell_area + $macro_area + $slices * $::env(ENGINE_SLICE_CONTENT) }]
set core_area [expr { [ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]] }]
set figures [open $::env(ENGINE_REPORTS)/placement.txt w]
puts $figures "top_cell_area_um2 [format %.1f $cell_area]"
puts $figures "content_um2 [format %.1f $content]"
puts $figures "core_area_um2 [format %.1f $core_area]"
puts $figures "utilization_pct [format %.1f [expr { 100 * $content / $core_area }]]"
close $figures
puts "detail_place: utilization [format %.1f [expr { 100 * $content / $core_area }]]%,\
  [format %.1f $cell_area] um2 of top cells"

write_db $::env(ENGINE_OUT)
