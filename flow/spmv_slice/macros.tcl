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

# Place each lane's pair facing its pin channel, left MY and right R0.
# The row sits flush with the south edge, so no short rows form under it.
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ram_width [expr { [[[$block findInst [lindex $rams 0]] getMaster] getWidth] / double($micron) }]
set pair_width [expr { 2 * $ram_width + $::env(SLICE_PIN_CHANNEL) }]
set x [expr { [$core xMin] / double($micron) + $::env(SLICE_RAM_EDGE) }]
set y [expr { [$core yMin] / double($micron) }]
foreach {left right} $rams {
  place_macro -macro_name $left -location [list $x $y] -orientation MY
  set right_x [expr { $x + $ram_width + $::env(SLICE_PIN_CHANNEL) }]
  place_macro -macro_name $right -location [list $right_x $y] -orientation R0
  puts "Pair $left, $right at x = $x um"
  set x [expr { $x + $pair_width + $::env(SLICE_PAIR_GAP) }]
}

# Fix the row so that later stages keep it
foreach name $rams {
  [$block findInst $name] setPlacementStatus FIRM
}
