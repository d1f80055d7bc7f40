# Nets across the RAM row

# The RAMs block M1 to M4, so a net between two spaces of the RAM row (a pin channel,
# a gap between pairs or an edge) crosses a RAM with no horizontal track, and the
# router overflows there. Such nets are split: every space but the driver's gets a
# buffer at its mouth, above the row, which takes over the space's sinks. The net
# then runs across above the RAMs and enters each space from the north.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the spaces of the RAM row, west to east
set edges [list [$core xMin]]
set row_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
    set row_top [expr { max($row_top, [$box yMax]) }]
  }
}
lappend edges [$core xMax]
set edges [lsort -integer $edges]
set spaces {}
foreach { left right } $edges {
  lappend spaces [list $left $right]
}

# Return the space that holds a point, or -1 above the row or over a RAM
proc row_space { x y } {
  if { $y >= $::ram_row_top } {
    return -1
  }
  set index 0
  foreach space $::ram_row_spaces {
    if { $x >= [lindex $space 0] && $x <= [lindex $space 1] } {
      return $index
    }
    incr index
  }
  return -1
}
set ::ram_row_top $row_top
set ::ram_row_spaces $spaces

# Return the space of a pin: its instance's centre, or for a RAM the space its pins face
proc pin_space { pin } {
  set inst [$pin getInst]
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lassign [$pin getAvgXY] found x y
    set x [expr { $x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 1 : [$box xMax] + 1 }]
    return [row_space $x $y]
  }
  return [row_space [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Split each signal net that reaches more than one space, leaving clock nets to the tree
set buffer_master [[ord::get_db] findMaster $::env(SLICE_SPLIT_BUFFER)]
set mouth_y [expr { $row_top + round($::env(SLICE_MOUTH_OFFSET) * $micron) }]
set split_nets 0
set buffers 0
set index 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] } {
    continue
  }
  set driver_space -1
  set sinks {}
  foreach pin [$net getITerms] {
    set space [pin_space $pin]
    if { [[$pin getMTerm] getName] in { CLK clk } } {
      set sinks {}
      break
    }
    if { [$pin isOutputSignal] } {
      set driver_space $space
      if { [string match ICG* [[[$pin getInst] getMaster] getName]] } {
        set sinks {}
        break
      }
    } elseif { $space >= 0 } {
      dict lappend sinks $space $pin
    }
  }
  set others [lmap space [dict keys $sinks] { expr { $space != $driver_space ? $space : [continue] } }]
  if { [llength [dict keys $sinks]] + ($driver_space >= 0 && ![dict exists $sinks $driver_space]) < 2 \
    || ![llength $others] } {
    continue
  }
  foreach space $others {
    lassign [lindex $spaces $space] left right
    while { [$block findInst ram_row_buffer_$index] != "NULL" || [$block findNet ram_row_net_$index] != "NULL" } {
      incr index
    }
    set buffer [odb::dbInst_create $block $buffer_master ram_row_buffer_$index]
    set branch [odb::dbNet_create $block ram_row_net_$index]
    foreach pin [dict get $sinks $space] {
      $pin disconnect
      $pin connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr { ($left + $right) / 2 }] $mouth_y
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  incr split_nets
}
global_connect
puts "RAM row: $split_nets nets split by $buffers buffers at the mouths of [llength $spaces] spaces"
