# spmv_engine clock arrival helpers

# Return the slices
proc slice_insts { } {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "spmv_slice" } {
      lappend slices $inst
    }
  }
  return $slices
}

# Return the clock pins of the top's own registers on a clock, without gates and macros
proc register_clock_pins { clock_name } {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if { ![string match ICG* $ref] && ![string match fakeram* $ref] && $ref != "spmv_slice" } {
      lappend pins $pin
    }
  }
  return $pins
}

# Return the latest clock arrival at a pin in ps
proc pin_arrival { pin_name } {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Return the mean, least and greatest arrival over some pins in ps
proc arrival_spread { pins } {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  set times [lsort -real $times]
  return [list [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [lindex $times 0] [lindex $times end]]
}

# Return the least and greatest latency of a slice view's registers in ps
# write_timing_model gives them as min and max clock tree paths on the clock pin, rise and
# fall, in the view's time unit of 1 ps. The view of a slice without a tree has none, since
# its clock is ideal.
proc view_latency { lib_file } {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if { ![string match "*_clock_tree_path;*" $text] } {
    puts "view_latency: $lib_file has an ideal clock"
    return {0.0 0.0}
  }
  if { ![regexp {time_unit\s*:\s*"1ps"} $text] } {
    error "view_latency: $lib_file is not in ps"
  }
  set latency {}
  foreach kind { min max } {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\S\\s*values\\(\"(\[0-9.\]+)\"\\);"
    if { ![regexp $pattern $text -> value] } {
      error "view_latency: no ${kind}_clock_tree_path in $lib_file"
    }
    lappend latency $value
  }
  return $latency
}

# Return the net on a register's clock path, back to its gate or the port, that is clocked
# nearest a target in ps
proc nearest_upstream_net { net target } {
  set best ""
  set best_gap 0
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      break
    }
    set inst [$driver getInst]
    set gap [expr { abs([pin_arrival "[$inst getName]/[[$driver getMTerm] getName]"] - $target) }]
    if { $best == "" || $gap < $best_gap } {
      set best $net
      set best_gap $gap
    }
    set input [$inst findITerm A]
    if { $input == "NULL" || [string match ICG* [[$inst getMaster] getName]] } {
      break
    }
    set net [$input getNet]
  }
  return $best
}

# Print the tree's arrivals at SS: the root gate, the top's registers, the slices' pins
proc report_clock_arrivals { prefix label } {
  lassign [arrival_spread [register_clock_pins clk]] mean least greatest
  puts [format "%s: %s, registers of clk %.0f to %.0f ps, mean %.0f ps" $prefix $label $least $greatest $mean]
  lassign [arrival_spread [register_clock_pins pclk]] mean least greatest
  puts [format "%s: %s, registers of pclk %.0f to %.0f ps, mean %.0f ps" $prefix $label $least $greatest $mean]
  foreach slice [slice_insts] {
    puts [format "%s: %s, %s clock pin %.0f ps" $prefix $label [$slice getName] \
      [pin_arrival "[$slice getName]/clk"]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match u_clock.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] } {
      puts [format "%s: %s, %s clock pin %.0f ps" $prefix $label [$inst getName] \
        [pin_arrival "[$inst getName]/CLK"]]
    }
  }
}

