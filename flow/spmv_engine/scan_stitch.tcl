# spmv_engine scan chain stitching
source $::env(PROJECT_DIR)/flow/spmv_engine/views.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Return the port that clocks a pin, through clock gates and buffers
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [lindex [lmap pin [$net getITerms] { expr { [$pin isOutputSignal] ? $pin : [continue] } }] 0]
    if { $driver == "" } {
      break
    }
    set clock_pin [[$driver getInst] findITerm CLK]
    if { $clock_pin == "NULL" } {
      set clock_pin [[$driver getInst] findITerm A]
    }
    if { $clock_pin == "NULL" } {
      break
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# Return the ports of a bus, lowest bit first
proc port_bits { name } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp "^$name\\\[(\\d+)\\\]$" [$bterm getName] -> index] } {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Remove a net that drives nothing, with the cells that drove only it, back to the tie cells
proc remove_dead_net { net_name } {
  set net [[ord::get_db_block] findNet $net_name]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] != "NULL" && [$pin getNet] != $net } {
        return
      }
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
        lappend inputs [[$pin getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

# Drive a scan_out port from a net instead of its tie cell
# The port's old net keeps the port's name, so its buffer and tie cell are removed with it.
# Left in place, the written netlist would drive the port from both.
proc drive_port { port net } {
  set old_net [$port getNet]
  $port disconnect
  $port connect $net
  if { $old_net != "NULL" && $old_net != $net } {
    remove_dead_net [$old_net getName]
  }
}

# Return whether a flop is the first stage of a synchronizer, fed by another domain's flop
proc first_sync_stage { inst } {
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach pin [$net getITerms] {
    set driver [$pin getInst]
    if { [$pin isOutputSignal] && [[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]
         && [clock_root [$driver findITerm CLK]] != [clock_root [$inst findITerm CLK]] } {
      return 1
    }
  }
  return 0
}

# Close the slices' chains: scan_in[i] enters a slice, whose matching scan_out leaves on scan_out[i].
# Each chain passes one top flop next to each port, so the long wire to and from the slice
# gets a whole cycle, where the port alone would leave it only half.
proc pin_location { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set scan_in [port_bits scan_in]
set scan_out [port_bits scan_out]
set free_chains {}
set slice_chains {}
foreach in_port $scan_in out_port $scan_out {
  set slice_pin ""
  foreach pin [[$in_port getNet] getITerms] {
    if { [[[$pin getInst] getMaster] isBlock] } {
      set slice_pin $pin
    }
  }
  if { $slice_pin == "" } {
    lappend free_chains [list $in_port $out_port]
    continue
  }
  set slice [$slice_pin getInst]
  set out_pin [$slice findITerm [string map {scan_in scan_out} [[$slice_pin getMTerm] getName]]]
  if { [$out_pin getNet] == "NULL" } {
    $out_pin connect [odb::dbNet_create $block "[$slice getName]_[[$out_pin getMTerm] getName]"]
  }
  lappend slice_chains [list $in_port $slice_pin $out_pin $out_port]
}

# Collect the top's scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
if { [dict exists $domains ""] } {
  error "scan_stitch: [llength [dict get $domains {}]] scan flops have no clock port"
}
if { [lsort [dict keys $domains]] != {clk pclk} } {
  error "scan_stitch: unexpected clock domains [dict keys $domains]"
}

# Take the free clk flop nearest a port
set tails {}
set clk_flops [dict get $domains clk]
set candidates [lmap inst $clk_flops { expr { [first_sync_stage $inst] ? [continue] : $inst } }]
proc nearest_flop { port } {
  global tails candidates
  lassign [pin_location $port] port_x port_y
  set best ""
  set best_distance 0
  foreach inst $candidates {
    if { [dict exists $tails $inst] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $port_x) + abs($y - $port_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  dict set tails $best 1
  return $best
}

# Return a flop's QN net, adding one if QN is open
proc qn_net { inst } {
  set net [[$inst findITerm QN] getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# Put one flop between each slice chain and each of its ports
foreach entry $slice_chains {
  lassign $entry in_port in_pin out_pin out_port
  set head [nearest_flop $in_port]
  [$head findITerm SI] connect [$in_port getNet]
  $in_pin disconnect
  $in_pin connect [qn_net $head]
  set tail [nearest_flop $out_port]
  [$tail findITerm SI] connect [$out_pin getNet]
  drive_port $out_port [qn_net $tail]
}
dict set domains clk [lmap inst $clk_flops { expr { [dict exists $tails $inst] ? [continue] : $inst } }]
puts "scan_stitch: [llength $slice_chains] slice chains closed through top flops at their ports,\
  [llength $free_chains] chains free for the top"

# Give the pclk flops the last free chain and share the others among the clk flops
set plan [list pclk [lrange $free_chains end end] clk [lrange $free_chains 0 end-1]]
foreach { clock chains } $plan {
  set flops [dict get $domains $clock]
  set count [llength $chains]
  set length [expr { int(ceil(double([llength $flops]) / $count)) }]
  if { $length > $::env(SCAN_MAX_LENGTH) } {
    error "scan_stitch: $clock needs chains of $length flops"
  }

  # Start and end each clk chain at a flop next to its ports.
  # The wire along the strip then runs between two flops and gets a whole cycle, where a
  # port at the far end would leave it only half.
  set ends {}
  if { $clock == "clk" } {
    foreach chain_ports $chains {
      lassign $chain_ports in_port out_port
      lappend ends [list [nearest_flop $in_port] [nearest_flop $out_port]]
    }
    set flops [lmap inst $flops { expr { [dict exists $tails $inst] ? [continue] : $inst } }]
  }

  # Order the flops along the strip in columns of 10 um, up and down in turn
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr { int($x / (10.0 * $micron)) }]
    lappend keyed [list $column [expr { $column % 2 ? -$y : $y }] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

  # Cut the order into balanced chains and wire each from port to port
  for { set i 0 } { $i < $count } { incr i } {
    set first [expr { int(round(double($i) * [llength $ordered] / $count)) }]
    set last [expr { int(round(double($i + 1) * [llength $ordered] / $count)) - 1 }]
    set chain [lrange $ordered $first $last]
    while { [first_sync_stage [lindex $chain end]] } {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    if { [llength $ends] > 0 } {
      set chain [concat [lindex $ends $i 0] $chain [lindex $ends $i 1]]
    }
    lassign [lindex $chains $i] in_port out_port
    set previous [$in_port getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    drive_port $out_port $previous
    puts "scan_stitch: [$in_port getName] to [$out_port getName], $clock, [llength $chain] flops"
  }
}

# Remove tie cells left driving nothing
foreach inst [$block getInsts] {
  if { [string match TIE* [[$inst getMaster] getName]] } {
    set net [[lindex [lmap pin [$inst getITerms] { expr { [$pin isOutputSignal] ? $pin : [continue] } }] 0] getNet]
    if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
}

write_db $::env(ENGINE_OUT)
