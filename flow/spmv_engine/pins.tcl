# spmv_engine pin placement
source $::env(PROJECT_DIR)/flow/spmv_engine/views.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Collect the ports of one group by name patterns
proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Find the slices from west to east
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "spmv_slice" } {
    lappend slices [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] $inst]
  }
}
set slices [lmap entry [lsort -real -index 0 $slices] { lindex $entry 1 }]

# Put each slice's nonzero lanes above it, each group of 24 bits over the slice's own nz_data
# pins for those bits
# With one region a slice, the pin placer (which runs before any cell is placed) put the bits
# of slices 1 and 2 at the ends of their regions nearest the die's centre: 380 bits within
# 80 um of the centre. Their input buffers, registers and hold buffers then filled the band
# there, and global routing overflowed in the 20 um beside the centre.
set nz_bits [llength [ports_matching {nz_tdata*}]]
set bits_per_slice [expr { $nz_bits / [llength $slices] }]
set group_bits 24
set first 0
foreach slice $slices {
  for {set group 0} {$group < $bits_per_slice} {incr group $group_bits} {
    set names {}
    set xs {}
    for {set bit $group} {$bit < $group + $group_bits} {incr bit} {
      lappend names "nz_tdata\[[expr { $first + $bit }]\]"
      set box [[$slice findITerm "nz_data\[$bit\]"] getBBox]
      lappend xs [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    }
    set left [expr { [tcl::mathfunc::min {*}$xs] - 2 }]
    set right [expr { [tcl::mathfunc::max {*}$xs] + 2 }]
    set_io_pin_constraint -pin_names $names -region top:$left-$right
  }
  puts "pins: nz_tdata\[$first\] and up above [$slice getName], [expr { $bits_per_slice / $group_bits }] groups over its nz_data pins"
  incr first $bits_per_slice
}

# Put each x_tdata bit straight above the matching x_data pin of one of the two centre slices
# With all 256 bits within 60 um of the centre, the broadcast left that spot both ways at once,
# and global routing overflowed there by up to 86 tracks on M6. Above its own column, each bit
# drops to its registers and to that slice, and runs along the strip only to the others. The
# lower half stands over slice 1 and the upper half over slice 2, so that their registers do
# not crowd one stretch of the band.
set die_top [ord::dbu_to_microns [$die yMax]]
set length 0.384
set x_bits [llength [ports_matching {x_tdata*}]]
for { set bit 0 } { $bit < $x_bits } { incr bit } {
  set slice [lindex $slices [expr { $bit < $x_bits / 2 ? 1 : 2 }]]
  set box [[$slice findITerm "x_data\[$bit\]"] getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  place_pin -pin_name "x_tdata\[$bit\]" -layer M5 -location [list $x [expr { $die_top - $length / 2 }]] \
    -pin_size [list 0.024 $length]
}
puts "pins: x_tdata above the x_data pins of [[lindex $slices 1] getName] and [[lindex $slices 2] getName]"

# Spread the row-length bits evenly over the 120 um at the north centre, slice 0's field
# westmost and slice 3's eastmost, each on an M5 track at least two tracks from an x_tdata pin
# Placed by the pin placer within that region, the 128 bits came within 13 um (x = 421.8 to
# 434.8 um); their registers, input buffers and hold buffers filled the band below to 93% of
# its area, and after seven rounds of detailed routing 1,135 of the 1,503 violations lay in
# that 12 um (runs/spmv_engine_route_5.rst).
set centre [expr { ([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2 }]
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_step
set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] != "NONE" } {
      set box [$bpin getBBox]
      lappend taken [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
}
set rl_bits [llength [ports_matching {rl_tdata*}]]
set rl_span 120.0
set rl_pitch [expr { $rl_span / $rl_bits }]
for { set bit 0 } { $bit < $rl_bits } { incr bit } {
  set wanted [ord::microns_to_dbu [expr { $centre - $rl_span / 2 + ($bit + 0.5) * $rl_pitch }]]
  set x [expr { $track_origin + round(double($wanted - $track_origin) / $track_step) * $track_step }]
  while { [llength [lmap other $taken { expr { abs($other - $x) < 2 * $track_step ? $other : [continue] } }]] } {
    incr x $track_step
  }
  lappend taken $x
  place_pin -pin_name "rl_tdata\[$bit\]" -layer M5 \
    -location [list [ord::dbu_to_microns $x] [expr { $die_top - $length / 2 }]] -pin_size [list 0.024 $length]
}
puts "pins: rl_tdata spread over [format %.0f $rl_span] um at the north centre"

# Put the clock, reset and the other inbound stream pins at the north centre
set_io_pin_constraint -pin_names {clk rst_n} -region top:[expr { $centre - 4 }]-[expr { $centre + 4 }]
set stream_pins [ports_matching {nz_tvalid nz_tready nz_tlast rl_tvalid rl_tready rl_tlast x_tvalid x_tready x_tlast}]
set_io_pin_constraint -pin_names $stream_pins \
  -region top:[expr { $centre - 60 }]-[expr { $centre + 60 }]

# Put y on the south edge under the west column
set west_end [ord::dbu_to_microns [[[lindex $slices 0] getBBox] xMin]]
set_io_pin_constraint -pin_names [ports_matching {y_t*}] \
  -region bottom:[expr { [ord::dbu_to_microns [$core xMin]] + 1 }]-[expr { $west_end - 2 }]

# Put APB, interrupt, scan and test pins on the west edge
set_io_pin_constraint -pin_names [ports_matching {pclk presetn p* irq scan_* test_mode}] -region left:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
puts "pins: [llength [$block getBTerms]] pins placed"

write_db $::env(ENGINE_OUT)
