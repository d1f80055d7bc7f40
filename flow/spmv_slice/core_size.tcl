# Slice core size from the netlist

# Add up cell and RAM areas
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set ram_area 0.0
set ram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($micron * $micron) }]
  if { [$master isBlock] } {
    set ram_area [expr { $ram_area + $area }]
    set ram_width [expr { [$master getWidth] / double($micron) }]
    incr ram_count
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Find the narrowest RAM row: facing pairs around pin channels, gaps and edges
set pairs [expr { $ram_count / 2 }]
set site 0.054
set row 0.27
set row_width [expr { $pairs * (2 * $ram_width + $::env(SLICE_PIN_CHANNEL)) \
  + ($pairs - 1) * $::env(SLICE_PAIR_GAP) + 2 * $::env(SLICE_RAM_EDGE) }]

# Take the planned width, which sets the engine's strip, unless the RAM row needs more
set width [expr { max($row_width, $::env(SLICE_CORE_WIDTH)) }]
set width [expr { ceil($width / $site) * $site }]

# Take the height from the utilization, with room for scan, clock tree and repair
set core_area [expr { ($cell_area * (1 + $::env(CORE_GROWTH)) + $ram_area) \
  / $::env(CORE_UTILIZATION_TARGET) }]
set height [expr { ceil($core_area / $width / $row) * $row }]

# Keep a margin of four rows between core and die for the pins
set margin [expr { 4 * $row }]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]
set ::env(DIE_AREA) [list 0 0 [expr { 2 * $margin + $width }] [expr { 2 * $margin + $height }]]
puts [format "Slice cells %.1f um2, RAMs %.1f um2, RAM row %.2f um, core %.2f x %.2f um" \
  $cell_area $ram_area $row_width $width $height]
