# Scan chain stitching by placement

# Return the port that clocks a pin, through clock gates, buffers and inverters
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
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" } {
      set clock_pin [$inst findITerm A]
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

# Collect the scan flops by clock domain
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set domains {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
if { [dict exists $domains ""] } {
  utl::error FLW 921 "[llength [dict get $domains {}]] scan flops have no clock port."
}

# Share the chains out among the domains by flop count
set scan_in [port_bits scan_in]
set scan_out [port_bits scan_out]
set chain_count [llength $scan_in]
set flop_count 0
dict for { clock flops } $domains {
  incr flop_count [llength $flops]
}
set chains {}
set remaining $chain_count
set domain_names [dict keys $domains]
foreach clock $domain_names {
  set flops [dict get $domains $clock]
  if { $clock == [lindex $domain_names end] } {
    set count $remaining
  } else {
    set count [expr { max(1, round(double($chain_count) * [llength $flops] / $flop_count)) }]
  }
  incr remaining -$count
  set length [expr { int(ceil(double([llength $flops]) / $count)) }]
  if { $count < 1 || $length > $::env(SCAN_MAX_LENGTH) } {
    utl::error FLW 922 "Domain $clock needs chains of $length flops on $count chains."
  }

  # Order the flops in a snake over rows of bands, so each chain covers one region
  set band_height [expr { 10.0 * $micron }]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr { int($y / $band_height) }]
    set key [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $key $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

  # Cut the order into balanced chains
  for { set i 0 } { $i < $count } { incr i } {
    set first [expr { int(round(double($i) * [llength $ordered] / $count)) }]
    set last [expr { int(round(double($i + 1) * [llength $ordered] / $count)) - 1 }]
    lappend chains [lrange $ordered $first $last]
  }
}

# Return whether a flop is the first stage of a synchronizer, fed by another domain's flop
proc first_sync_stage { inst } {
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] && [[[$pin getInst] getMaster] isSequential] \
      && [clock_root [[$pin getInst] findITerm CLK]] != [clock_root [$inst findITerm CLK]] } {
      return 1
    }
  }
  return 0
}

# Return the net that a port's buffer drives, adding the buffer if there is none
proc input_buffer_net { port } {
  set block [ord::get_db_block]
  set net [$port getNet]
  set loads [lmap pin [$net getITerms] { expr { [$pin isInputSignal] ? $pin : [continue] } }]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] \
    "[$port getName]_scan_buffer"]
  set buffered [odb::dbNet_create $block "[$port getName]_scan_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Wire each chain from its scan_in port, QN to SI, to its scan_out port.
# The RTL ties scan_out low, so its driver is replaced by a buffer from the last flop.
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
foreach chain $chains in_port $scan_in out_port $scan_out {
  while { [first_sync_stage [lindex $chain end]] } {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  set previous [input_buffer_net $in_port]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_net [$out_port getNet]
  foreach pin [$out_net getITerms] {
    if { [$pin isOutputSignal] } {
      $pin disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "[$out_port getName]_scan_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  puts "Chain [$in_port getName] to [$out_port getName]: [llength $chain] flops"
}

# Place the port buffers at their ports
foreach port [concat $scan_in $scan_out] {
  set buffer [$block findInst "[$port getName]_scan_buffer"]
  if { $buffer != "NULL" } {
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr { [$box yMin] - 2 * $micron }]
    $buffer setPlacementStatus PLACED
  }
}

# Sweep the tie cells and buffers that now drive nothing
set swept 1
while { $swept } {
  set swept 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] } {
      continue
    }
    set output [lindex [lmap pin [$inst getITerms] { expr { [$pin isOutputSignal] ? $pin : [continue] } }] 0]
    set net [$output getNet]
    if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      set swept 1
    }
  }
}
