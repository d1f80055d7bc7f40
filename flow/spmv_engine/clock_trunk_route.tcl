# spmv_engine trunk wires, drawn before the rest of the design is routed
#
# The full global route moved the trunk's legs off their straight course in its rounds
# against overflow in the band (clock_slice_pair_0_net 1.74 times its half perimeter), so
# that the slices' clock pins came about 100 ps apart. The trunk's nets are therefore routed
# alone, globally and in detail, at the end of the tree stage. The global router leaves a net
# with wires alone, so the later routes keep the trunk's course, and the detailed router
# routes around it.
#
# The global router gives a net with wires no parasitics of its own. The trunk's parasitics
# are those of its route alone, kept as SPEF in the results, and swapped into every estimate
# (engine_estimate).

# The trunk's layers: double width and spacing hold on M6 and M7 (clock_plan.tcl)
set ::clock_plan(trunk_layers) {M6 M7}
# Longest wire, in um, that a trunk net may have on a layer below the trunk layers: the
# stubs to its cells' pins
set ::clock_plan(trunk_stub_um) 10

# The trunk's nets: the nets under the trunk's non-default rule, or marked as the trunk's once
# the rule is taken off for their detailed route
proc engine_trunk_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] != "NULL" || [odb::dbBoolProperty_find $net clock_trunk] != "NULL" } {
      lappend nets $net
    }
  }
  if { [llength $nets] == 0 } {
    error "clock_trunk_route: no net under the trunk's rule $::clock_plan(ndr)"
  }
  return $nets
}

proc engine_trunk_spef { } {
  return $::env(RESULTS_DIR)/4_cts_trunk.spef
}

# Estimate every net's parasitics (placement or global_routing), with the trunk's own
# parasitics in place of its estimate. read_spef replaces the whole parasitic view of a
# corner, so a SPEF of the trunk read over an estimate left every other net without wire
# parasitics. The estimate is therefore written as SPEF, the trunk's nets are swapped in, and
# the whole file is read. Repair afterwards estimates the nets it changes into this view.
proc engine_estimate { kind } {
  set corners {}
  if { [info exists ::env(CORNERS)] } {
    set corners $::env(CORNERS)
  }
  set estimate $::env(RESULTS_DIR)/estimate.spef
  estimate_parasitics -$kind -spef_file $estimate
  set expected [engine_unannotated]
  if { [llength $corners] == 0 } {
    set corners {{}}
  }
  foreach corner $corners {
    set suffix [expr { $corner == "" ? "" : "_$corner" }]
    set trunk [file rootname [engine_trunk_spef]]$suffix.spef
    set written [file rootname $estimate]$suffix.spef
    foreach file [list $trunk $written] {
      if { ![file exists $file] } {
        error "clock_trunk_route: no parasitics in $file"
      }
    }
    set merged [file rootname $estimate]_trunk$suffix.spef
    set count [engine_merge_spef $written $trunk $merged]
    if { $corner == "" } {
      read_spef $merged
    } else {
      read_spef -corner $corner $merged
    }
  }
  engine_check_annotation $expected
  puts "clock_trunk_route: $kind estimate read with $count trunk nets from their own route"
}

# Return the number of drivers without parasitics
proc engine_unannotated { } {
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $report -> count] } {
    error "clock_trunk_route: no count in the parasitic annotation report"
  }
  return $count
}

# Fail when more drivers lack parasitics than after the estimate alone
proc engine_check_annotation { expected } {
  set count [engine_unannotated]
  if { $count > $expected } {
    error "clock_trunk_route: $count drivers without parasitics after the trunk was read, $expected after the estimate"
  }
}

# Write ESTIMATE to MERGED with the nets of TRUNK taken from TRUNK; return their count
proc engine_merge_spef { estimate trunk merged } {
  set channel [open $trunk]
  set blocks [dict create]
  set name ""
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\*D_NET (\S+)} $line -> name] } {
      dict set blocks $name $line\n
    } elseif { $name != "" } {
      dict append blocks $name $line\n
      if { $line == "*END" } {
        set name ""
      }
    }
  }
  close $channel
  if { [dict size $blocks] == 0 } {
    error "clock_trunk_route: no nets in $trunk"
  }

  # Copy the estimate without the trunk's nets, then add the trunk's
  set input [open $estimate]
  set output [open $merged w]
  set skip 0
  while { [gets $input line] >= 0 } {
    if { [regexp {^\*D_NET (\S+)} $line -> name] && [dict exists $blocks $name] } {
      set skip 1
    }
    if { !$skip } {
      puts $output $line
    } elseif { $line == "*END" } {
      set skip 0
    }
  }
  close $input
  puts $output ""
  dict for { name block } $blocks {
    puts $output $block
  }
  close $output
  return [dict size $blocks]
}

# The delay section's nets: its stages' outputs. Setting the section removes the stages after
# the one chosen, with their nets.
proc engine_delay_section_nets { } {
  return [lmap inst [clock_plan_delay_chain] { [$inst findITerm Y] getNet }]
}

# Route the trunk alone on the clock plan's trunk layers, write its parasitics, and keep
# repair and placement off its nets and cells. The global router keeps the nets it is given
# from one call to the next and routes all of them, so the first call leaves out the delay
# section (section = skip), whose later stages may be removed, and the call after the
# section is set gives only the section's remaining nets (section = only).
proc engine_route_trunk_alone { section } {
  set section_nets [engine_delay_section_nets]
  set nets {}
  foreach net [engine_trunk_nets] {
    set in_section [expr { [lsearch -exact $section_nets $net] >= 0 }]
    if { ($section == "skip" && !$in_section) || ($section == "only" && $in_section) } {
      lappend nets $net
    }
  }
  set moved 0
  foreach net $nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst getPlacementStatus] ni { FIRM LOCKED FIXED COVER } } {
        $inst setPlacementStatus FIRM
        incr moved
      }
    }
  }
  set_routing_layers -signal M2-M7 \
    -clock [lindex $::clock_plan(trunk_layers) 0]-[lindex $::clock_plan(trunk_layers) end]
  set_nets_to_route [lmap net $nets { $net getName }]
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing -spef_file [engine_trunk_spef]
  # The nets the estimate wrote are the routed ones; each trunk net given so far must be there
  set file [engine_trunk_spef]
  if { [info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 0 } {
    set file [file rootname $file]_[lindex $::env(CORNERS) 0].spef
  }
  set channel [open $file]
  set written [regexp -all -inline -line {^\*D_NET (\S+)} [read $channel]]
  close $channel
  set written [lmap { line name } $written { set name }]
  set routed [lmap net [engine_trunk_nets] { expr { [$net getName] in $written ? $net : [continue] } }]
  set expected [expr { $section == "only" ? [llength [engine_trunk_nets]] : [llength $nets] }]
  if { [llength $routed] != $expected } {
    error "clock_trunk_route: [llength $routed] trunk nets routed alone, $expected expected"
  }
  set length 0
  set half_perimeter 0
  foreach net $routed {
    set length [expr { $length + [tcl::mathop::+ {*}[grt::route_layer_lengths $net]] }]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if { $ok } {
        lappend xs $x
        lappend ys $y
      }
    }
    set half_perimeter [expr { $half_perimeter + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  }
  puts [format "clock_trunk_route: %d trunk nets given, %d of %d routed alone on %s, %.0f um against %.0f um of half perimeter; %d cells on them held in place" \
    [llength $nets] [llength $routed] [llength [engine_trunk_nets]] [join $::clock_plan(trunk_layers) " and "] \
    [ord::dbu_to_microns $length] [ord::dbu_to_microns $half_perimeter] $moved]
}

# Route the trunk's nets in detail from their guides; every trunk net must have wires and
# the router must end without violations.
# The trunk's global route keeps the double-width, double-spacing rule, so that it leaves
# room for the trunk's wires, but the detailed route draws them at the layers' default width:
# under the rule, the detailed router drew 30 trunk nets partly on M3 to M5 at default width
# (clock_free_l0_0_net 219 um of its 432 um on M4, clock_gated_l0_0_net 380 um in a trial),
# away from the global route's M6, and the free trunk's west taps then came about 90 ps after
# the gated trunk's on extracted parasitics. Without the rule, a trial on the same database
# drew every trunk net on M6 and M7 with stubs of at most 1.4 um, and no violation. Each net
# keeps a mark (property clock_trunk) in place of the rule.
proc engine_route_trunk_wires { } {
  foreach net [engine_trunk_nets] {
    if { [odb::dbBoolProperty_find $net clock_trunk] == "NULL" } {
      odb::dbBoolProperty_create $net clock_trunk 1
    }
    $net setNonDefaultRule NULL
  }
  set args [list -droute_end_iter 20 -verbose 1 -output_drc $::env(REPORTS_DIR)/4_cts_trunk_drc.rpt]
  foreach { variable flag } { VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer \
                               OR_SEED -or_seed } {
    if { [info exists ::env($variable)] && $::env($variable) != "" } {
      lappend args $flag $::env($variable)
    }
  }
  detailed_route {*}$args
  set violations [detailed_route_num_drvs]
  set unrouted {}
  foreach net [engine_trunk_nets] {
    if { [$net getWire] == "NULL" } {
      lappend unrouted [$net getName]
    }
  }
  if { $violations > 0 || [llength $unrouted] > 0 } {
    error "clock_trunk_route: the trunk's detailed route left $violations violations and [llength $unrouted] nets without wires ([lrange $unrouted 0 4])"
  }
  puts "clock_trunk_route: [llength [engine_trunk_nets]] trunk nets routed in detail, no violations"
  engine_check_trunk_layers
}

# Return a net's wire length on each layer, in um, as a dict, from its detailed wires
proc engine_wire_layer_lengths { net } {
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION \
           || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last != {} } {
        set length [expr { abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]) }]
        set sum [expr { [dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0 }]
        dict set lengths $layer [expr { $sum + [ord::dbu_to_microns $length] }]
      }
      set last $point
    } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
      set via [expr { $op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia] }]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr { $layer == $bottom ? [[$via getTopLayer] getName] : $bottom }]
    }
  }
  return $lengths
}

# Fail when a trunk net's detailed wires run on a layer below the trunk layers for longer
# than a stub to a pin: the balance was set on the trunk's global route on its own layers
proc engine_check_trunk_layers { } {
  set off {}
  set worst 0
  foreach net [engine_trunk_nets] {
    dict for { layer length } [engine_wire_layer_lengths $net] {
      if { $layer ni $::clock_plan(trunk_layers) && $length > $::clock_plan(trunk_stub_um) } {
        lappend off [format "%s %.1f um on %s" [$net getName] $length $layer]
      }
      if { $layer ni $::clock_plan(trunk_layers) && $length > $worst } {
        set worst $length
      }
    }
  }
  if { [llength $off] > 0 } {
    error "clock_trunk_route: [llength $off] trunk nets run off [join $::clock_plan(trunk_layers) { and }] for more than $::clock_plan(trunk_stub_um) um: [join [lrange $off 0 7] {; }]"
  }
  puts [format "clock_trunk_route: every trunk net on %s but stubs of at most %.1f um" \
    [join $::clock_plan(trunk_layers) " and "] $worst]
}
