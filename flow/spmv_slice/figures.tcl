# Slice timing and clock figures
if { [info commands ::clock_arrival::latencies] == "" } {
  source /opt/signoff/sdc.tcl
}

# Print slack at each corner, the clock figures and the SLVT share, under a stage label.
# Times are in ps.
proc slice_figures { stage } {
  foreach name [sta::scenes] {
    puts [format "figures %s corner %s wns %.1f tns %.1f hold %.1f" $stage $name \
      [sta::worst_slack -max -corner $name] [sta::total_negative_slack -max -corner $name] \
      [sta::worst_slack -min -corner $name]]
  }

  # Find the registers on port paths
  set port_registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }

  # Compare their clock arrival with the mean over all registers
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if { ![dict exists $latencies clk] } {
    puts "figures $stage clock ideal"
    return
  }
  set sums {}
  dict for { pin corners } [dict get $latencies clk] {
    dict for { corner time } $corners {
      dict lappend sums $corner $time
    }
  }
  dict for { corner times } $sums {
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    set spread 0.0
    set worst ""
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict for { pin corners } [dict get $latencies clk] {
      if { ![dict exists $port_registers [get_full_name [$pin instance]]] } {
        continue
      }
      set off [expr { abs([dict get $corners $corner] - $mean) }]
      if { $off > $spread } {
        set spread $off
        set worst [get_full_name $pin]
      }
    }
    puts [format "figures %s clock %s mean %.1f min %.1f max %.1f port_register_off %.1f at %s" \
      $stage $corner [expr { $mean * 1e12 }] [expr { $low * 1e12 }] [expr { $high * 1e12 }] \
      [expr { $spread * 1e12 }] $worst]
  }

  # Find the slowest clock pin slew
  set slew 0.0
  set slow_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set pin_slew [get_property $pin slew_max]
    if { $pin_slew > $slew } {
      set slew $pin_slew
      set slow_pin [get_full_name $pin]
    }
  }
  puts [format "figures %s clock_slew_max %.1f at %s" $stage $slew $slow_pin]

  # Count SLVT cells among the standard cells
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL $master] } {
      incr slvt
    }
  }
  set share [expr { 100.0 * $slvt / $cells }]
  puts [format "figures %s cells %d slvt %d slvt_pct %.1f" $stage $cells $slvt $share]
  if { $share > $::env(SLICE_SLVT_LIMIT) } {
    utl::warn FLW 932 [format "SLVT share %.1f%% is over %s%%." $share $::env(SLICE_SLVT_LIMIT)]
  }
}
