# spmv_engine repair after the clock tree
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

# Return the leaf nets of a clock with their registers' mean arrival at SS
# Buffers on a leaf are the tree builder's dummy loads, so only gates and macros disqualify it.
proc leaf_arrivals { clock_name } {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] && ![string match ICG* [$master getName]]
           && [[$iterm getMTerm] getName] == "CLK" } {
        lappend registers [sta::find_pin "[[$iterm getInst] getName]/CLK"]
      } elseif { [$master isBlock] || [string match ICG* [$master getName]] } {
        incr others
      }
    }
    if { [llength $registers] == 0 || $others > 0 } {
      continue
    }
    set pins $registers
    if { $clock_name ni [lmap clock [get_property [lindex $pins 0] clocks] { get_property $clock full_name }] } {
      continue
    }
    set total 0.0
    foreach pin $pins {
      set total [expr { $total + [get_property $pin arrival_max_rise] }]
    }
    lappend leaves [list $net [expr { $total / [llength $pins] }]]
  }
  return $leaves
}

# Balance the leaves of the core clock
# The tree builder clocks the gates' branches up to 400 ps apart, since it balances the gates
# against one another without their own branches. Chains of buffers ahead of the early leaves'
# drivers bring them near the third quartile of the leaves, in two rounds that each insert a
# little less than the gap, so that hold repair faces skew, not a tree.
set leaves [leaf_arrivals clk]
set means [lsort -real [lmap leaf $leaves { lindex $leaf 1 }]]
set target [lindex $means [expr { 3 * [llength $means] / 4 }]]

# Shorten the tree builder's delay chains ahead of the leaves later than the target
set late_chain [dict create]
foreach leaf $leaves {
  lassign $leaf net arrival
  if { $arrival < $target + 40 } {
    continue
  }
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || [$driver findITerm A] == "NULL" } {
      break
    }
    if { [string match delaybuf_* [$driver getName]] } {
      dict set late_chain [$driver getName] [expr { max($arrival - $target,
        [dict exists $late_chain [$driver getName]] ? [dict get $late_chain [$driver getName]] : 0) }]
    }
    set net [[$driver findITerm A] getNet]
  }
}
if { [dict size $late_chain] > 0 } {
  set excess [tcl::mathfunc::min {*}[dict values $late_chain]]
  set removed [lrange [lsort [dict keys $late_chain]] 0 [expr { int($excess / 25.0) - 1 }]]
  if { [llength $removed] > 0 } {
    remove_buffers {*}$removed
    estimate_parasitics -placement
  }
  puts "post_cts: [llength $removed] of [dict size $late_chain] delay buffers removed ahead of late leaves"
}
set inserted 0
foreach step { 30.0 25.0 } {
  foreach leaf [leaf_arrivals clk] {
    lassign $leaf net arrival
    set count [expr { int(($target - $arrival) / $step) }]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $count < 1 || $driver == "" } {
      continue
    }
    set input [$driver findITerm A]
    if { $input == "NULL" } {
      set input [$driver findITerm CLK]
    }
    set pin [sta::find_pin "[$driver getName]/[[$input getMTerm] getName]"]
    for { set i 0 } { $i < $count } { incr i } {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name clkdelay_[incr inserted]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
set means [lmap leaf [leaf_arrivals clk] { lindex $leaf 1 }]
puts "post_cts: $inserted delay buffers toward [format %.0f $target] ps, leaf means of clk now\
  [format %.0f [tcl::mathfunc::min {*}$means]] to [format %.0f [tcl::mathfunc::max {*}$means]] ps"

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

estimate_parasitics -placement

# Repair setup at SS
# Hold is not repaired here. After the leaves are balanced, 4,300 endpoints still miss hold by
# up to 290 ps, and the north band could not take the 8,000 buffers that repair wanted: even
# 1,300 of them left cells that the legalizer could not place.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "post_cts: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
