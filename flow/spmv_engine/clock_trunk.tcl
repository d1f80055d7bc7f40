# spmv_engine clock trunk
source $::env(PROJECT_DIR)/flow/spmv_engine/views.tcl
source $::env(PROJECT_DIR)/flow/spmv_engine/clock_plan.tcl
source $::env(PROJECT_DIR)/flow/spmv_engine/clock_arrivals.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::clock_plan(buffer)]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set micron [$block getDbUnitsPerMicron]

# Find the engine gate, which drives the slices' clock pins
set slices [lsort -command { apply {{ a b } {
  expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] } } } } [slice_insts]]
if { [llength $slices] != 4 } {
  error "clock_trunk: [llength $slices] slices, the slices' branch is planned for 4"
}
set gate ""
foreach iterm [[[[lindex $slices 0] findITerm clk] getNet] getITerms] {
  if { [$iterm isOutputSignal] } {
    set gate [$iterm getInst]
  }
}
if { $gate == "" || ![string match ICG* [[$gate getMaster] getName]] } {
  error "clock_trunk: the slices' clock does not come from a clock gate"
}
set gated_net [[$gate findITerm GCLK] getNet]
set port_net [[$gate findITerm CLK] getNet]
if { [[$block findBTerm clk] getNet] != $port_net } {
  error "clock_trunk: the engine gate is not on the clk port's net"
}

# Collect the rows' occupied spans (taps and end caps)
set occupied [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Return the x extent and the orientation of the row that holds a point, or nothing
proc row_span_at { y x } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x } {
      return [list [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  return ""
}

# Place a cell fixed at the free site nearest x in the row at y
proc place_fixed { inst x y } {
  global occupied site_width
  set width [[$inst getMaster] getWidth]
  set base [expr { (($x - $width / 2) / $site_width) * $site_width }]
  for { set step 0 } { $step < 400 } { incr step } {
    foreach sign { 1 -1 } {
      set left [expr { $base + $sign * $step * $site_width }]
      set span [row_span_at $y $left]
      if { $span == "" || $left < [lindex $span 0] || $left + $width > [lindex $span 1] } {
        continue
      }
      set free 1
      if { [dict exists $occupied $y] } {
        foreach used [dict get $occupied $y] {
          if { $left < [lindex $used 1] && $left + $width > [lindex $used 0] } {
            set free 0
            break
          }
        }
      }
      if { $free } {
        # Take the row's orientation, so that the cell's supply pins lie on the row's rails
        # (placed R0 in a flipped row, 38 trunk buffers and the engine gate had their VDD pin
        # on the VSS rail)
        $inst setOrient [lindex $span 2]
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        dict lappend occupied $y [list $left [expr { $left + $width }]]
        return
      }
    }
  }
  error "clock_trunk: no free site for [$inst getName] near [expr { $x / 1000.0 }], [expr { $y / 1000.0 }] um"
}

# Add a fixed cell whose clock input hangs on a net, and return its new output net
set ::trunk_cells {}
proc add_cell { name master from_net x y } {
  global block
  set inst [odb::dbInst_create $block $master $name]
  place_fixed $inst $x $y
  set gated [string match ICG* [$master getName]]
  [$inst findITerm [expr { $gated ? "CLK" : "A" }]] connect $from_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm [expr { $gated ? "GCLK" : "Y" }]] connect $net
  lappend ::trunk_cells $inst
  return $net
}
proc add_buffer { name from_net x y } {
  global buffer_master
  return [add_cell $name $buffer_master $from_net $x $y]
}

# Put the engine gate in the top row under the clk pin
set gate_master [$db findMaster $::clock_plan(gate_master)]
$gate swapMaster $gate_master
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set centre_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
lassign [clock_plan_band] band_bottom core_left core_right core_top
place_fixed $gate $centre_x [expr { $core_top - $row_height }]

# Size the delay section from the slice view's latency at SS
lassign [view_latency $::env(ENGINE_SLICE_LIB)] view_min view_max
if { $view_max <= 0 } {
  error "clock_trunk: the slice view $::env(ENGINE_SLICE_LIB) has an ideal clock"
}
set view_mean [expr { ($view_min + $view_max) / 2.0 }]
set delay_stages [expr { max(0, round(($view_mean + $::clock_plan(slice_branch_ps) + $::clock_plan(aim_ps) \
                                       - $::clock_plan(top_tree_ps)) / $::clock_plan(stage_ps))) }]
puts [format "clock_trunk: slice view latency %.0f to %.0f ps at SS, delay section of %d stages and %d spares" \
  $view_min $view_max $delay_stages $::clock_plan(spare_stages)]

# Build the delay section from the port, with spare stages after it
set net $port_net
set section_net $port_net
set delay_y [clock_plan_row_y $::clock_plan(delay_row)]
set total [expr { $delay_stages + $::clock_plan(spare_stages) }]
for { set i 0 } { $i < $total } { incr i } {
  set x [expr { $centre_x + round((1.5 * $i - 0.75 * $total) * $micron) }]
  set net [add_buffer clock_delay_$i $net $x $delay_y]
  if { $i == $delay_stages - 1 } {
    set section_net $net
  }
}

# Add the gate clone and the free root behind the section
set gated_root [add_cell clock_gated_root $gate_master $section_net $centre_x [clock_plan_row_y $::clock_plan(gated_row)]]
set clone [$block findInst clock_gated_root]
[$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
[$clone findITerm SE] connect [[$block findBTerm scan_en] getNet]
set free_root [add_cell clock_free_root [$db findMaster $::clock_plan(free_root_master)] $section_net \
  $centre_x [clock_plan_row_y $::clock_plan(free_row)]]

# Build one H-tree along the band, and return its last level's nodes and its taps
proc band_tree { prefix from_net node_row tap_row } {
  set node_y [clock_plan_row_y $node_row]
  set tap_y [clock_plan_row_y $tap_row]
  set parents [list [add_buffer ${prefix}_l0_0 $from_net [lindex [clock_plan_level_x 0] 0] $node_y]]
  set ::${prefix}_levels [list $parents]
  for { set level 1 } { $level <= $::clock_plan(levels) } { incr level } {
    set nets {}
    set index 0
    foreach x [clock_plan_level_x $level] {
      lappend nets [add_buffer ${prefix}_l${level}_$index [lindex $parents [expr { $index / 2 }]] $x $node_y]
      incr index
    }
    set parents $nets
    lappend ::${prefix}_levels $parents
  }
  set taps {}
  set index 0
  foreach x [clock_plan_level_x $::clock_plan(levels)] {
    lappend taps [add_buffer ${prefix}_tap_$index [lindex $parents $index] $x $tap_y]
    incr index
  }
  return [list $parents $taps]
}

# Build the gated trunk, with the west column's taps below its westmost node
lassign [band_tree clock_gated $gated_root $::clock_plan(gated_row) [expr { $::clock_plan(gated_row) + 1 }]] \
  gated_nodes gated_taps
set west_x [lindex [clock_plan_level_x $::clock_plan(levels)] 0]
set west_feed [lindex $::clock_gated_levels [expr { $::clock_plan(levels) - 1 }] 0]
set core_bottom [[$block getCoreArea] yMin]
proc row_at { y_um } {
  global core_bottom micron row_height
  return [expr { $core_bottom + round(($y_um * $micron - $core_bottom) / double($row_height)) * $row_height }]
}
set index 0
set spine_index 0
foreach spine $::clock_plan(west_spines) {
  lassign $spine spine_y tap_ys
  set spine_net [add_buffer clock_gated_west_spine_$spine_index $west_feed $west_x [row_at $spine_y]]
  foreach y_um $tap_ys {
    add_buffer clock_gated_west_tap_$index $spine_net $west_x [row_at $y_um]
    incr index
  }
  incr spine_index
}

# Build the free trunk
lassign [band_tree clock_free $free_root $::clock_plan(free_row) [expr { $::clock_plan(free_row) + 1 }]] \
  free_nodes free_taps

# Build the slices' branch: centre, pair midpoints, one tap above each clock pin
set pin_x {}
foreach slice $slices {
  set box [$slice getBBox]
  lappend pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
}
set slice_y [clock_plan_row_y $::clock_plan(slice_row)]
set slice_centre [add_buffer clock_slice_centre $gated_net [expr { ([lindex $pin_x 0] + [lindex $pin_x 3]) / 2 }] $slice_y]
set pair_nets {}
foreach pair { {0 1} {2 3} } index { 0 1 } {
  set x [expr { ([lindex $pin_x [lindex $pair 0]] + [lindex $pin_x [lindex $pair 1]]) / 2 }]
  lappend pair_nets [add_buffer clock_slice_pair_$index $slice_centre $x $slice_y]
}
set tap_y [clock_plan_row_y $::clock_plan(slice_tap_row)]
foreach slice $slices x $pin_x index { 0 1 2 3 } {
  set net [add_buffer clock_slice_tap_$index [lindex $pair_nets [expr { $index / 2 }]] $x $tap_y]
  set pin [$slice findITerm clk]
  $pin disconnect
  $pin connect $net
}

# Keep the trunk's wires at double width and spacing on M6 and M7
create_ndr -name $::clock_plan(ndr) -width [list M6:M7 *2] -spacing [list M6:M7 *2]
set ndr [$block findNonDefaultRule $::clock_plan(ndr)]
set ndr_nets 0
foreach inst $::trunk_cells {
  set pin [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]]
  set net [$pin getNet]
  if { $net != $port_net && $net != $gated_net } {
    $net setNonDefaultRule $ndr
    incr ndr_nets
  }
}
# Connect the trunk cells' supply pins, which the grid stage's global connection did not
# see; later global connections skip the buffers, which are kept from repair below (signoff's
# IR check found 113 trunk cells with their supply pins on no net)
set supplies 0
foreach inst $::trunk_cells {
  foreach { pin net } { VDD VDD VSS VSS } {
    [$inst findITerm $pin] connect [$block findNet $net]
    incr supplies
  }
}
# Keep repair off the trunk's buffers. The gate copy stays open to it, since repair buffers
# the scan enable net that its test enable shares with every gate.
foreach inst $::trunk_cells {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}
puts "clock_trunk: [llength $::trunk_cells] trunk cells placed and fixed, [llength $gated_taps] band and\
  [llength [lsearch -all [lmap inst $::trunk_cells { $inst getName }] clock_gated_west_tap_*]] west taps gated, [llength $free_taps] band taps free, 4 slice taps,\
  $ndr_nets nets under $::clock_plan(ndr), $supplies supply pins connected"
puts [format "clock_trunk: engine gate at %.2f, %.2f um, taps every %.2f um along the band" \
  [expr { [lindex [$gate getLocation] 0] / 1000.0 }] [expr { [lindex [$gate getLocation] 1] / 1000.0 }] \
  [expr { ($core_right - $core_left) / 16000.0 }]]

write_db $::env(ENGINE_OUT)
