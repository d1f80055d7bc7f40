# Spoiled copy of a placed slice
read_db $::env(SPOIL_IN)
set block [ord::get_db_block]

# Turn the first RAM of the row to R0, so its pins face away from the channel
set rams [lsort -dictionary [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? [$inst getName] : [continue] } }]]
set ram [$block findInst [lindex $rams 0]]
$ram setPlacementStatus PLACED
$ram setOrient R0
$ram setPlacementStatus FIRM

# Move the nz_valid pin to the south edge
set pin [lindex [[$block findBTerm nz_valid] getBPins] 0]
set box [$pin getBBox]
place_pin -pin_name nz_valid -layer M5 -location [list [expr { [$box xMin] / 1000.0 + 0.012 }] 0.2] \
  -pin_size {0.024 0.384}

write_db $::env(SPOIL_OUT)
