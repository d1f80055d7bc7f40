# spmv_engine detailed placement
source $::env(PROJECT_DIR)/flow/spmv_engine/views.tcl
set block [ord::get_db_block]

# Lift cells that global placement or repair left over a macro to the nearest edge with rows.
# The legalizer searches only a few rows around each cell and would not reach them.
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? [$inst getBBox] : [continue] } }]
set halo [expr { round(1.08 * [$block getDbUnitsPerMicron]) }]
set lifted 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $macros {
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      set moves [list \
        [list [expr { [$box yMax] + $halo - $y }] $x [expr { [$box yMax] + $halo }]] \
        [list [expr { $x - [$box xMin] + $halo }] [expr { [$box xMin] - $halo - [[$inst getMaster] getWidth] }] $y] \
        [list [expr { [$box xMax] + $halo - $x }] [expr { [$box xMax] + $halo }] $y]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr lifted
      break
    }
  }
}
puts "detail_place: $lifted cells lifted off the macros"

# Legalize on the rows and check
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
puts "detail_place: placement legal"

write_db $::env(ENGINE_OUT)
