# Slice pins on the north edge

# Return the bits of a port bus, lowest first, or the port itself
proc bus_bits { name { first 0 } { count -1 } } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if { $bterm_name == $name } {
      return [list $name]
    }
    if { [regexp "^$name\\\[(\\d+)\\\]$" $bterm_name -> index] } {
      lappend bits [list $index $bterm_name]
    }
  }
  set bits [lsort -integer -index 0 $bits]
  if { $count < 0 } {
    set count [llength $bits]
  }
  return [lmap bit [lrange $bits $first [expr { $first + $count - 1 }]] { lindex $bit 1 }]
}

if { $::env(PIN_SIDE) != "north" } {
  utl::error FLW 904 "The slice has its pins on the north edge, not $::env(PIN_SIDE)."
}

# Order the pins by data flow, west to east. Each lane's nonzeros and a quarter of
# the x beat sit above the lane's RAM pair, and control sits at the centre.
set lanes $::env(SLICE_LANES)
set lane_pins {}
for { set lane 0 } { $lane < $lanes } { incr lane } {
  lappend lane_pins [concat [bus_bits nz_data [expr { 48 * $lane }] 48] \
    [bus_bits x_data [expr { 256 / $lanes * $lane }] [expr { 256 / $lanes }]]]
}
set control_west [concat [bus_bits rst_n] [bus_bits nz_valid] [bus_bits nz_ready] \
  [bus_bits nz_last] [bus_bits rl_valid] [bus_bits rl_ready] [bus_bits rl_length] \
  [bus_bits rl_last] [bus_bits rl_empty] [bus_bits rl_end] [bus_bits x_valid] \
  [bus_bits x_addr] [bus_bits col_limit]]
set control_east [concat [bus_bits res_valid] [bus_bits res_ready] [bus_bits res_row] \
  [bus_bits res_bank] [bus_bits res_data] [bus_bits bank_free] [bus_bits idle] \
  [bus_bits pass_done] [bus_bits err_column] [bus_bits err_order] [bus_bits scan_en] \
  [bus_bits test_mode] [bus_bits scan_in] [bus_bits scan_out]]
set half [expr { $lanes / 2 }]
set west [concat {*}[lrange $lane_pins 0 [expr { $half - 1 }]] $control_west]
set east [concat $control_east {*}[lrange $lane_pins $half end]]

# Check that every signal port has a place
set block [ord::get_db_block]
set ordered [concat $west $east]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [$bterm getName] != "clk" \
    && [lsearch -exact $ordered [$bterm getName]] < 0 } {
    utl::error FLW 902 "Port [$bterm getName] has no place in the pin order."
  }
}

# Find the free M5 tracks along the north edge, away from the power straps
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr { [$die yMax] / double($micron) }]
set core_left [expr { [$core xMin] / double($micron) }]
set core_right [expr { [$core xMax] / double($micron) }]
set pitch 0.048
set strap_pair [expr { 2 * $::env(SLICE_STRAP_WIDTH) + $::env(SLICE_STRAP_SPACING) }]
set tracks {}
for { set x [expr { ceil($core_left / $pitch) * $pitch + 0.012 }] } { $x < $core_right } \
  { set x [expr { $x + $pitch }] } {
  set phase [expr { fmod($x - $core_left - $::env(SLICE_STRAP_OFFSET), $::env(SLICE_STRAP_PITCH)) }]
  if { $phase < 0 } {
    set phase [expr { $phase + $::env(SLICE_STRAP_PITCH) }]
  }
  if { $phase > -0.1 && $phase < $strap_pair + 0.1 } {
    continue
  }
  if { $phase > $::env(SLICE_STRAP_PITCH) - 0.1 } {
    continue
  }
  lappend tracks $x
}

# Put the clock on the track nearest the centre, and spread the others evenly on both sides
set centre [expr { ($core_left + $core_right) / 2 }]
set clock_track 0
foreach x $tracks {
  if { abs($x - $centre) < abs([lindex $tracks $clock_track] - $centre) } {
    set clock_track [lsearch -exact $tracks $x]
  }
}
proc spread { names tracks } {
  set step [expr { double([llength $tracks]) / [llength $names] }]
  set placed {}
  set i 0
  foreach name $names {
    lappend placed $name [lindex $tracks [expr { int(($i + 0.5) * $step) }]]
    incr i
  }
  return $placed
}
set placed [concat \
  [spread $west [lrange $tracks 0 [expr { $clock_track - 2 }]]] \
  [list clk [lindex $tracks $clock_track]] \
  [spread $east [lrange $tracks [expr { $clock_track + 2 }] end]]]

# Place the pins on M5 at the die edge. place_pin centres a pin on its location.
set length 0.384
foreach { name x } $placed {
  place_pin -pin_name $name -layer M5 -location [list $x [expr { $die_top - $length / 2 }]] \
    -pin_size [list 0.024 $length]
}
puts "Placed [expr { [llength $placed] / 2 }] pins on the north edge, clock at x = [lindex $tracks $clock_track] um"
