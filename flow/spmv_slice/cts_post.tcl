# Slice clock tree completion and repair
source $::env(PROJECT_DIR)/flow/spmv_slice/figures.tcl

# Return the nets of a clock tree below a net, through the tree's buffers and
# inverters, stopping at clock gates and registers
proc tree_nets { net } {
  set nets [list $net]
  set found {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if { [$pin isInputSignal] && [regexp {^(BUF|INV|CLKBUF|HB)} [$master getName]] \
        && ![string match ram_clock_buffer_* [[$pin getInst] getName]] } {
        foreach output [[$pin getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Return the mean clock latency at the slow corner of all registers, and of some
proc mean_latency { { names {} } } {
  set times {}
  dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if { ![llength $names] || [[sta::sta_to_db_inst [$pin instance]] getName] in $names } {
      lappend times [dict get $corners slow]
    }
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] * 1e12 }]
}

# Hang each x RAM on the tree of its lane clock, through a buffer of its own beside
# the pin, at the tree net whose clock reaches the pin about SLICE_RAM_CLOCK_LEAD ps
# ahead of the registers' mean arrival at the slow corner. The RAMs need 50 ps of hold
# on every input; clocked ahead of the registers that write them they need few hold
# buffers, and their read data, which the read selection takes through the pin
# channel, gains the lead. The pin's arrival is estimated as the driver's output
# arrival, plus the buffer, plus the wire to it; the stage then prints what it got.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc slow_arrival { pin_name } {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $times clk slow] } {
    return ""
  }
  return [expr { [dict get $times clk slow] * 1e12 }]
}
set register_mean [mean_latency]
set target [expr { $register_mean - $::env(SLICE_RAM_CLOCK_LEAD) }]
puts [format "Registers' mean clock arrival %.1f ps, RAM clock target %.1f ps" $register_mean $target]
set ram_count 0
foreach entry $::slice_ram_clocks {
  lassign $entry ram_name net_name
  set pin [[$block findInst $ram_name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 0
  foreach net [tree_nets [$block findNet $net_name]] {
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set arrival [slow_arrival [$driver getName]]
      if { $arrival == "" } {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($micron) }]
      set estimate [expr { $arrival + $::env(SLICE_RAM_CLOCK_BUFFER_DELAY) \
        + $::env(SLICE_RAM_CLOCK_WIRE_DELAY) * $distance }]
      set cost [expr { abs($estimate - $target) }]
      if { $best == "" || $cost < $best_cost } {
        set best $net
        set best_cost $cost
        set best_distance $distance
        set best_estimate $estimate
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 933 "No clock tree net was found for RAM $ram_name on $net_name."
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SLICE_RAM_CLOCK_BUFFER)] \
    ram_clock_buffer_$ram_count]
  set ram_clock [odb::dbNet_create $block ram_clock_$ram_count]
  $ram_clock setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $ram_clock
  $pin connect $ram_clock
  set ram_box [[$block findInst $ram_name] getBBox]
  $buffer setLocation $pin_x [expr { [$ram_box yMax] + round($::env(SLICE_MOUTH_OFFSET) * $micron) }]
  $buffer setPlacementStatus PLACED
  puts [format "RAM %s clock on %s through %s, driver %.1f um away, estimate %.1f ps" $ram_name \
    [$best getName] [$buffer getName] $best_distance $best_estimate]
  incr ram_count
}
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $::slice_ram_clocks {
  set ram_name [lindex $entry 0]
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $ram_name/clk] vertices] 0] rise]
  if { ![dict exists $times clk] } {
    utl::error FLW 934 "RAM $ram_name has no clock arrival after it was hung on the tree."
  }
  puts [format "RAM %s clock arrival slow %.1f ps, fast %.1f ps" $ram_name \
    [expr { [dict get $times clk slow] * 1e12 }] [expr { [dict get $times clk fast] * 1e12 }]]
}

# Return the registers whose clock comes from the clock port through buffers alone
proc ungated_registers { } {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if { ![$pin isInputSignal] } {
        continue
      }
      if { [regexp {^(BUF|INV|CLKBUF|HB)} $master] } {
        if { [[$inst findITerm Y] getNet] != "NULL" } {
          lappend nets [[$inst findITerm Y] getNet]
        }
      } elseif { [[$inst getMaster] isSequential] && ![string match ICG* $master] } {
        lappend found $inst
      }
    }
  }
  return $found
}

# Pull the ungated registers back to the mean clock arrival. The tree builder pads
# their branch with delay buffers to the latest gated register, which puts these
# port registers about 60 ps after the mean. Take out the delay buffers nearest to
# them while their mean lies more than half a buffer after the mean of all.
set ungated [ungated_registers]
set ungated_names [lmap inst $ungated { $inst getName }]
set net [[[lindex $ungated 0] findITerm CLK] getNet]
set chain {}
while { $net != "NULL" } {
  set driver [lindex [lmap pin [$net getITerms] { expr { [$pin isOutputSignal] ? $pin : [continue] } }] 0]
  if { $driver == "" } {
    break
  }
  if { [string match delaybuf_* [[$driver getInst] getName]] } {
    lappend chain [$driver getInst]
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
foreach buffer $chain {
  set excess [expr { [mean_latency $ungated_names] - [mean_latency] }]
  puts [format "Ungated registers: %d, %.1f ps after the mean" [llength $ungated] $excess]
  if { $excess < $::env(SLICE_UNGATED_TOLERANCE) } {
    break
  }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if { [$pin getInst] != $buffer } {
      $pin disconnect
      $pin connect $input
    }
  }
  puts "Removed [$buffer getName]"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# Read the constraints again now that the tree exists, so that the port delays
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SLICE_FLOW_SDC)
estimate_parasitics -placement
slice_figures cts_before_repair

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
slice_figures cts
