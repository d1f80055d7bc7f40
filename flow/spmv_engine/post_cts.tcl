# spmv_engine repair after the clock tree
source $::env(PROJECT_DIR)/flow/spmv_engine/legalizer.tcl
source $::env(PROJECT_DIR)/flow/spmv_engine/clock_arrivals.tcl
set block [ord::get_db_block]

# Return the leaf nets below a clock net that clock registers, short of any further gate
proc register_leaves { net } {
  set leaves {}
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach current $frontier {
      set children {}
      set registers 0
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if { [$master isBlock] || [string match ICG* [$master getName]] } {
          continue
        } elseif { [$master isSequential] } {
          incr registers
        } else {
          foreach output [[$iterm getInst] getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend children [$output getNet]
            }
          }
        }
      }
      if { [llength $children] == 0 && $registers > 0 } {
        lappend leaves $current
      }
      lappend next {*}$children
    }
    set frontier $next
  }
  return $leaves
}

# Return the location of a net's driver
proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
}

# Read the constraints again with the tree built
# The port delays then count from the registers' mean clock arrival at every corner.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/spmv_engine/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals post_cts "after the tree builder"

# Balance each slice's clock pin against the mean latency of its view
# The tree builder balances a slice against its view's maximum latency, which leaves its
# earliest registers about 180 ps ahead of the top's and its outputs short of hold. A short
# chain at the pin brings the slice's mean latency to the top registers' mean arrival.
lassign [view_latency $::env(ENGINE_SLICE_VIEW_DIR)/spmv_slice_slow.lib] view_min view_max
set view_mean [expr { ($view_min + $view_max) / 2 }]
set register_mean [lindex [arrival_spread [register_clock_pins clk]] 0]
puts [format "post_cts: slice view latency %.0f to %.0f ps at SS, target pin arrival %.0f ps" \
  $view_min $view_max [expr { $register_mean - $view_mean }]]
foreach slice [slice_insts] {
  set pin_name "[$slice getName]/clk"
  set added 0
  while { $added < 20 && $register_mean - $view_mean - [pin_arrival $pin_name] > 12.0 } {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta::find_pin $pin_name] \
      -buffer_name [$slice getName]_clock_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "post_cts: %s clock pin at %.0f ps after %d buffers, its registers' mean %.0f ps" \
    [$slice getName] [pin_arrival $pin_name] $added [expr { [pin_arrival $pin_name] + $view_mean }]]
}

# Move the gate's enable registers onto an early branch of their own path
# The engine-level gate sits at the root, and its enable must arrive within the cycle that
# its clock pin starts. Registers on the ungated clock are delayed by the balancer to the
# gated registers' latency, so they are hung on the net of their own path whose arrival is
# nearest half the registers' mean.
if { [info exists ::env(ENGINE_EARLY_CLOCK)] && $::env(ENGINE_EARLY_CLOCK) != "" } {
  set early_target [expr { $register_mean / 2 }]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    set matched 0
    foreach pattern $::env(ENGINE_EARLY_CLOCK) {
      if { [string match $pattern [$inst getName]] } {
        set matched 1
      }
    }
    if { !$matched } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set best [nearest_upstream_net [$clock_pin getNet] $early_target]
    if { $best != "" && $best != [$clock_pin getNet] } {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    }
  }
  estimate_parasitics -placement
  puts [format "post_cts: %d enable registers hung near %.0f ps" $moved $early_target]
}

# Hang each y RAM's clock pin on the nearest register leaf of its own clock
foreach entry $::engine_ram_clocks {
  lassign $entry ram net_name
  set leaves [register_leaves [$block findNet $net_name]]
  lassign [$ram getLocation] ram_x ram_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [driver_location $leaf] x y
    set distance [expr { abs($x - $ram_x) + abs($y - $ram_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "" } {
    set best [$block findNet $net_name]
  }
  [$ram findITerm clk] connect $best
  puts "post_cts: [$ram getName] clocked from [$best getName],\
    [format %.1f [expr { $best_distance / 1000.0 }]] um away"
}

detailed_placement
estimate_parasitics -placement
report_clock_arrivals post_cts "after balancing"

# Repair setup at SS, then hold at FF with a bounded buffer count
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
puts "post_cts: setup repaired, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
if { [catch { repair_timing_helper -hold -max_buffer_percent $::env(ENGINE_HOLD_BUFFER_PERCENT) } message] } {
  puts "post_cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "post_cts: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
