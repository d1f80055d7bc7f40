# Slice ECO on the routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/spmv_slice/figures.tcl
source $::env(PROJECT_DIR)/flow/common/eco_edit.tcl
read_db $::env(SLICE_ECO_INPUT)
source $::env(PROJECT_DIR)/flow/common/rc.tcl
set block [ord::get_db_block]

# Read the routed slice's parasitics from its hand-off views, and its constraints
eco_read_timing $::env(SLICE_ECO_PARASITICS) spmv_slice $::env(SLICE_FLOW_SDC)

# Report the routed slice before the edits
proc eco_figures { stage } {
  slice_figures $stage
  puts [format "figures %s slew_violations %d cap_violations %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_figures eco_before

# Record each net's pins and each cell's master and place
eco_record

# Find the registers on port paths, leaving out the test controls
set test_ports [get_ports {scan_en test_mode scan_in*}]
set inputs [lmap port [all_inputs -no_clocks] { expr { $port in $test_ports ? [continue] : $port } }]
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  dict set port_registers [[sta::sta_to_db_inst [lindex [get_cells -of_objects $pin] 0]] getName] 1
}

# Return each port register's clock arrival at the slow corner less the mean of all
# registers, in ps
proc port_offsets { } {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set times [lmap { pin corners } $latencies { dict get $corners slow }]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set offsets {}
  dict for { pin corners } $latencies {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if { [dict exists $::port_registers $name] } {
      dict set offsets $name [expr { ([dict get $corners slow] - $mean) * 1e12 }]
    }
  }
  return $offsets
}

# Return the tree's delay buffers above a register, nearest first
proc delay_buffers { register } {
  set block [ord::get_db_block]
  set buffers {}
  set net [[[$block findInst $register] findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    if { [string match delaybuf_* [$driver getName]] } {
      lappend buffers $driver
    }
    set input ""
    foreach pin [$driver getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" && [[$pin getNet] getSigType] == "CLOCK" } {
        set input [$pin getNet]
      }
    }
    set net $input
  }
  return $buffers
}

# Return the registers and macros that a tree cell clocks
proc clocked_below { inst } {
  set found {}
  set cells [list $inst]
  while { [llength $cells] } {
    set cell [lindex $cells 0]
    set cells [lrange $cells 1 end]
    foreach output [$cell getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
        continue
      }
      foreach pin [[$output getNet] getITerms] {
        set master [[$pin getInst] getMaster]
        if { ![$pin isInputSignal] } {
          continue
        }
        if { [regexp {^(BUF|INV|CLKBUF|HB|ICG)} [$master getName]] } {
          lappend cells [$pin getInst]
        } elseif { [$master isSequential] || [$master isBlock] } {
          lappend found [[$pin getInst] getName]
        }
      }
    }
  }
  return $found
}

# Return a clock pin's arrival at the slow corner in ps
proc slow_arrival { pin } {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  return [expr { [dict get $times clk slow] * 1e12 }]
}

# Pull the latest port registers towards the mean. The tree builder pads the branches
# of the gates that clock only port registers with delay buffers to the latest gated
# branch, and the routed slice clocks them up to 83 ps after the mean at SS. Take out
# the delay buffer nearest to the latest port register over the target, where every
# register below it is a port register and none falls further before the mean than
# the latest lies after. Paths between other registers keep their clocks.
set target $::env(SLICE_ECO_PORT_OFFSET)
set removed 0
set below_cache {}
while { 1 } {
  sta::worst_slack_cmd max
  set offsets [port_offsets]
  set order [lsort -real -decreasing -stride 2 -index 1 $offsets]
  set worst [lindex $order 1]
  puts [format "eco: latest port register %s at %.1f ps after the mean" [lindex $order 0] $worst]
  set chosen ""
  foreach { latest offset } $order {
    if { $offset <= $target || $chosen != "" } {
      break
    }
    foreach buffer [delay_buffers $latest] {
      if { ![dict exists $below_cache $buffer] } {
        dict set below_cache $buffer [clocked_below $buffer]
      }
      set below [dict get $below_cache $buffer]
      if { [llength [lmap name $below { expr { [dict exists $offsets $name] ? [continue] : $name } }]] } {
        continue
      }
      set delay [expr { [slow_arrival [$buffer getName]/Y] - [slow_arrival [$buffer getName]/A] }]
      set earliest [tcl::mathfunc::min {*}[lmap name $below { dict get $offsets $name }]]
      if { $earliest - $delay >= -$worst } {
        set chosen $buffer
        break
      }
    }
  }
  if { $chosen == "" } {
    break
  }
  set input [[$chosen findITerm A] getNet]
  set output [[$chosen findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if { [$pin getInst] != $chosen } {
      $pin disconnect
      $pin connect $input
    }
  }
  puts [format "eco: removed %s (%.1f ps)" [$chosen getName] $delay]
  odb::dbInst_destroy $chosen
  odb::dbNet_destroy $output
  incr removed
}
puts "eco: $removed delay buffers removed"
eco_figures eco_clock

# Repair slew, capacitance and hold
set_dont_use $::env(DONT_USE_CELLS)
if { $::env(SLICE_REPAIR_DONT_USE) != "" } {
  set_dont_use $::env(SLICE_REPAIR_DONT_USE)
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLICE_ECO_SLEW_MARGIN) -cap_margin $::env(SLICE_ECO_CAP_MARGIN) \
  -verbose

# Keep setup above its own margin while buffering for hold, or the reset and scan
# enable inputs, which reach the early-clocked gates, lose most of their setup slack
repair_timing -hold -hold_margin $::env(SLICE_ECO_HOLD_MARGIN) \
  -setup_margin $::env(SLICE_ECO_SETUP_MARGIN) -verbose
eco_figures eco_repaired

# Legalize the new and resized cells only, and destroy the changed nets' wires
eco_legalize {500 200}
lassign [eco_destroy_changed_wires] changed destroyed
puts "eco: $changed nets changed, $destroyed routed wires destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Write the edited database for the route's own session
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
puts "eco: 6_0_eco.odb and 6_0_eco.sdc written to $::env(RESULTS_DIR)"
