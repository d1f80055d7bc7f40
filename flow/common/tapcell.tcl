# Tap and end cells

# Cut the rows around the macros. Rows narrower than the minimum width, such as
# those in the gaps between RAM pairs, are removed rather than left without taps.
cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# Insert taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

# Check that every row segment has a tap within the distance
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] in { CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST } } {
    dict lappend taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_taps [lsort -integer [expr { [dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {} }]]
  set inside [lmap x $row_taps { expr { $x >= [$box xMin] && $x <= [$box xMax] ? $x : [continue] } }]
  set edges [concat [$box xMin] $inside [$box xMax]]
  foreach a [lrange $edges 0 end-1] b [lrange $edges 1 end] {
    if { ($b - $a) / double($micron) > 2 * $::env(TAP_DISTANCE) || ![llength $inside] } {
      incr bare
      puts "Row [$row getName] at y = [expr { [$box yMin] / double($micron) }] um lacks a tap"
      break
    }
  }
}
if { $bare } {
  utl::error FLW 903 "$bare rows lack a tap within $::env(TAP_DISTANCE) um."
}
puts "Every one of [llength [$block getRows]] rows has its taps."
