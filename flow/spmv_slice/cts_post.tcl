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

# Hang each x RAM on the tree of its lane clock, at the net whose driver lies
# nearest to the RAM's clock pin, through a buffer of its own beside the pin.
# The buffer keeps the pin's slew sharp and clocks the RAM about as late as the registers.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ram_count 0
foreach entry $::slice_ram_clocks {
  lassign $entry ram_name net_name
  set pin [[$block findInst $ram_name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [tree_nets [$block findNet $net_name]] {
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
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
  puts [format "RAM %s clock on %s through %s, driver %.1f um away" $ram_name \
    [$best getName] [$buffer getName] [expr { $best_distance / double($micron) }]]
  incr ram_count
}
global_connect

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

# Pull the ungated registers back to the mean clock arrival. The tree builder pads
# their branch with delay buffers to the latest gated register, which puts these
# port registers about 60 ps after the mean. Take out the delay buffers nearest to
# them while their mean lies more than half a buffer after the mean of all.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
