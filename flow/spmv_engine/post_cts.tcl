# spmv_engine clock balance and repair after the tree
source $::env(PROJECT_DIR)/flow/spmv_engine/legalizer.tcl
source $::env(PROJECT_DIR)/flow/spmv_engine/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/spmv_engine/clock_plan.tcl
source $::env(PROJECT_DIR)/flow/spmv_engine/clock_trunk_route.tcl
set block [ord::get_db_block]
set view_dir $::env(ENGINE_SLICE_VIEW_DIR)

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/spmv_engine/flow.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $::clock_plan(layers)

# Route the trunk alone, so that balancing reads the trunk's own parasitics. The tree's
# balance read the estimate instead, and the trunk's route then left the taps at the west
# end about 90 ps later than those at the east end (scan hold -96 ps after hold repair).
engine_route_trunk_alone skip
engine_estimate placement
report_clock_plan post_cts_tree $view_dir

# Return the registers below a clock net, through buffers
proc registers_below { net } {
  set names {}
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isSequential] && ![string match ICG* [$master getName]] } {
          lappend names [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif { ![$master isBlock] && ![string match ICG* [$master getName]] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $names
}

# Return the groups below the taps: each clock gate and each tap's direct buffer, with the
# pin at its root and its registers
proc tap_groups { } {
  set groups {}
  set gate [clock_plan_gate]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if { [string match ICG* $name] && $inst != $gate && ![string match clock_* [$inst getName]] } {
      set registers [registers_below [[$inst findITerm GCLK] getNet]]
      set root "[$inst getName]/CLK"
    } elseif { [regexp {^clock_.*_direct$} [$inst getName]] } {
      set registers [registers_below [[$inst findITerm Y] getNet]]
      set root "[$inst getName]/A"
    } else {
      continue
    }
    if { [llength $registers] > 0 } {
      lappend groups [list $root $inst $registers]
    }
  }
  return $groups
}

# Bring every group's mean arrival at SS to the latest group's, by BUFx12 ahead of its root,
# and the groups of inbound port registers to the lead before it
# Groups more than 80 ps after the median are left out of the target and reported.
proc balance_groups { } {
  lassign [register_latencies clk] latencies
  set slow [dict get $latencies slow]
  set inbound [dict create]
  foreach pin [port_register_clock_pins INPUT] {
    dict set inbound $pin 1
  }
  set means {}
  set early 0
  foreach group [tap_groups] {
    lassign $group root inst registers
    set times [lmap pin $registers { expr { [dict exists $slow $pin] ? [dict get $slow $pin] : [continue] } }]
    set ports [llength [lmap pin $registers { expr { [dict exists $inbound $pin] ? 1 : [continue] } }]]
    set lead [expr { 2 * $ports > [llength $registers] ? $::env(ENGINE_INBOUND_LEAD) : 0 }]
    if { [llength $times] > 0 } {
      incr early [expr { $lead > 0 }]
      lappend means [list [expr { [tcl::mathop::+ {*}$times] / [llength $times] + $lead }] $root $inst [llength $times]]
    }
  }
  puts "post_cts: $early groups of inbound port registers aim $::env(ENGINE_INBOUND_LEAD) ps early"
  set sorted [lsort -real -index 0 $means]
  set median [lindex $sorted [expr { [llength $sorted] / 2 }] 0]
  set target $median
  foreach entry $sorted {
    set mean [lindex $entry 0]
    if { $mean > $median + 80 } {
      puts [format "post_cts: group at %s late by %.0f ps on the median, left out of the target" [lindex $entry 1] [expr { $mean - $median }]]
    } else {
      set target [expr { max($target, $mean) }]
    }
  }
  set chain [clock_plan_delay_chain]
  set stage [expr { ([corner_arrival "[[lindex $chain end] getName]/A" slow] \
                      - [corner_arrival "[[lindex $chain 0] getName]/A" slow]) / ([llength $chain] - 1) }]
  set added 0
  set count 0
  foreach entry $sorted {
    lassign $entry mean root inst registers
    set stages [expr { round(($target - $mean) / $stage) }]
    if { $target - $mean <= $::clock_plan(group_tolerance_ps) || $stages < 1 } {
      continue
    }
    lassign [$inst getLocation] x y
    for { set i 0 } { $i < $stages } { incr i } {
      insert_buffer -buffer_cell $::clock_plan(buffer) -load_pins [get_pins $root] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_balance -net_name clock_balance_net
      incr added
    }
    incr count
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clock_balance* [$inst getName]] } {
      [[$inst findITerm Y] getNet] setSigType CLOCK
    }
  }
  puts [format "post_cts: %d groups, target %.0f ps at SS (median %.0f), %d groups delayed by %d BUFx12 of %.1f ps" \
    [llength $sorted] $target $median $count $added $stage]
}
balance_groups
detailed_placement
engine_estimate placement

# Set the delay section so that the top's registers lead the slices' by the aim at FF
set figures [report_clock_plan post_cts_balanced $view_dir]
set chain [clock_plan_delay_chain]
set stage_fast [expr { ([corner_arrival "[[lindex $chain end] getName]/A" fast] \
                         - [corner_arrival "[[lindex $chain 0] getName]/A" fast]) / ([llength $chain] - 1) }]
set source [[[$block findInst clock_gated_root] findITerm CLK] getNet]
set stages 0
foreach inst $chain {
  incr stages
  if { [[$inst findITerm Y] getNet] == $source } {
    break
  }
}
set lead [dict get $figures fast top_minus_slices]
set wanted [expr { $stages + round(($::clock_plan(aim_ps) - $lead) / $stage_fast) }]
if { $wanted > [llength $chain] } {
  puts "post_cts: the aim needs $wanted delay stages, more than the section's [llength $chain]"
  set wanted [llength $chain]
}
puts [format "post_cts: top less slices %+.0f ps at FF with %d delay stages of %.1f ps, %d stages aim at %+.0f ps" \
  $lead $stages $stage_fast $wanted $::clock_plan(aim_ps)]
# Delay the slices' branch instead where the aim needs fewer than no stages
clock_plan_set_delay [expr { max(0, $wanted) }]
if { $wanted < 0 } {
  set branch [$block findInst clock_slice_centre]
  set net [[$branch findITerm A] getNet]
  $net setDoNotTouch 0
  lassign [$branch getLocation] x y
  for { set i $wanted } { $i < 0 } { incr i } {
    insert_buffer -buffer_cell $::clock_plan(buffer) -load_pins [get_pins clock_slice_centre/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_slice_delay -net_name clock_slice_delay_net
  }
  puts "post_cts: [expr { -$wanted }] BUFx12 ahead of the slices' branch"
}
foreach inst [$block getInsts] {
  if { [string match clock_slice_delay* [$inst getName]] } {
    [[$inst findITerm Y] getNet] setSigType CLOCK
  }
}

# Route the delay section's remaining nets with the rest of the trunk, now that it is set
engine_route_trunk_alone only
engine_estimate placement

# Read the constraints again, so that the port delays count from the balanced tree
read_sdc $::env(PROJECT_DIR)/flow/spmv_engine/flow.sdc
set_propagated_clock [all_clocks]
engine_estimate placement
report_clock_plan post_cts_section $view_dir

# Repair slew and capacitance, then setup at SS, then hold at both corners
repair_design
detailed_placement
engine_estimate placement
repair_timing_helper -setup
detailed_placement
engine_estimate placement
puts "post_cts: setup repaired, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
set cells_before [llength [$block getInsts]]
source $::env(PROJECT_DIR)/flow/spmv_engine/hold_cells.tcl
engine_repair_hold -max_buffer_percent $::env(ENGINE_HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
engine_estimate placement
puts "post_cts: [expr { [llength [$block getInsts]] - $cells_before }] cells added by hold repair"
puts "post_cts: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_clock_plan post_cts $view_dir

# Draw the trunk's wires, now that no cell moves any more
engine_route_trunk_wires
