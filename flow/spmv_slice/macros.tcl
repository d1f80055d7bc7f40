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

# Fence each pair's read selection into its pin channel. The logic from the RAMs'
# read data to the lane's first registers narrows 256 bits to 32, so in the channel
# it leaves the mouth's tracks to the write data, 32 read bits and the selects.
# The fence is inclusive, so that the write, address and hold buffers of the RAM pins
# can also sit in the channel. An exclusive one pushes them above the RAM row, up to
# 84 um away, and the legalizer gives up on them.
set fence_halo [expr { round($::env(MACRO_ROWS_HALO_X) * $micron) }]
set pair 0
foreach { left right } $rams {
  set nets {}
  foreach name [list $left $right] {
    foreach pin [[$block findInst $name] getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
        lappend nets [$pin getNet]
      }
    }
  }
  set members {}
  set seen {}
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [$inst getMaster]
      if { ![$pin isInputSignal] || [$master isBlock] || [$master isSequential] \
        || [dict exists $members [$inst getName]] } {
        continue
      }
      dict set members [$inst getName] $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set left_box [[$block findInst $left] getBBox]
  set right_box [[$block findInst $right] getBBox]
  set region [odb::dbRegion_create $block read_select_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { [$left_box xMax] + $fence_halo }] [$core yMin] \
    [expr { [$right_box xMin] - $fence_halo }] [$left_box yMax]
  set group [odb::dbGroup_create $region read_select_$pair]
  foreach inst [dict values $members] {
    $group addInst $inst
  }
  puts "Read selection of pair $pair: [dict size $members] cells fenced into its channel"
  incr pair
}
