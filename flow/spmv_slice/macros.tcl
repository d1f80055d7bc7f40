# x RAM row of the slice

# Find the x RAMs, in lane order
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if { [llength $rams] % 2 != 0 } {
  utl::error FLW 901 "The slice has [llength $rams] x RAMs, expected facing pairs."
}

# Centre each lane's pair in its share of the width, under the lane's pins.
# The left RAM is MY and the right R0, so both face the pair's pin channel.
# The row sits flush with the south edge, so no short rows form under it.
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($micron) }]
set share [expr { [$core dx] / double($micron) / ([llength $rams] / 2) }]
set ram_width [expr { [[[$block findInst [lindex $rams 0]] getMaster] getWidth] / double($micron) }]
set pair_width [expr { 2 * $ram_width + $::env(SLICE_PIN_CHANNEL) }]
set site 0.054
set y [expr { [$core yMin] / double($micron) }]
set pair 0
foreach {left right} $rams {
  set offset [expr { round((($pair + 0.5) * $share - $pair_width / 2) / $site) * $site }]
  set x [expr { $core_left + $offset }]
  place_macro -macro_name $left -location [list $x $y] -orientation MY
  set right_x [expr { $x + $ram_width + $::env(SLICE_PIN_CHANNEL) }]
  place_macro -macro_name $right -location [list $right_x $y] -orientation R0
  puts [format "Pair %s, %s at x = %.3f um" $left $right $x]
  incr pair
}

# Fix the row so that later stages keep it
foreach name $rams {
  [$block findInst $name] setPlacementStatus FIRM
}
