# Flat timing session

# Read the session's settings
proc setting {name {default "\0"}} {
  if {[info exists ::env(FLAT_$name)]} {
    return $::env(FLAT_$name)
  }
  if {$default eq "\0"} {
    puts "flat_timing: MISS setting FLAT_$name is not given"
    exit 2
  }
  return $default
}

set role [setting ROLE]
set mode [setting MODE]
set corner [setting CORNER]
set out [setting OUT]
set liberty [setting LIBERTY]
set sdc [setting SDC]
set slice_netlist [setting SLICE_NETLIST]
set slice_spef [setting SLICE_SPEF ""]
set engine_netlist [setting ENGINE_NETLIST ""]
set engine_spef [setting ENGINE_SPEF ""]
set slice_count [setting SLICE_COUNT 4]
set unannotated_limit [setting UNANNOTATED_LIMIT 10]
set unconstrained_limit [setting UNCONSTRAINED_LIMIT 0]
set path_count [setting PATH_COUNT 10]
set no_spef [setting NO_SPEF 0]
set ideal_clocks [setting IDEAL_CLOCKS 0]
set tag "$role $mode $corner"
file mkdir $out
set misses {}

proc note {text} {
  puts "flat_timing: $::tag: $text"
}

proc miss {text} {
  if {$text ni $::misses} {
    lappend ::misses $text
  }
  puts "flat_timing: MISS $::tag: $text"
}

# Write the summary, which the driver reads, and end the session
set figures [dict create role $role mode $mode corner $corner]
proc figure {key value} {
  dict set ::figures $key $value
}

proc finish {complete} {
  set file [open $::out/summary.txt w]
  dict for {key value} $::figures {
    puts $file "$key\t$value"
  }
  foreach text $::misses {
    puts $file "miss\t$text"
  }
  puts $file "complete\t$complete"
  close $file
  if {!$complete || [llength $::misses]} {
    exit 1
  }
  exit 0
}

proc stop {text} {
  miss $text
  finish 0
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Name a pin by the level that holds it
proc level_of {name} {
  foreach slice $::slice_names {
    if {[string first "$slice/" $name] == 0} {
      return $slice
    }
  }
  return top
}

# Count the wires from a driver to its loads
proc wire_loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# Read the SPEF header's design name
proc spef_design {path} {
  set file [open $path r]
  set design ""
  for {set line 0} {$line < 40 && [gets $file text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} {
      break
    }
  }
  close $file
  return $design
}

# Read one SPEF, onto an instance or the top, and keep its warnings
proc read_parasitics {path design {instance ""}} {
  if {$path eq ""} {
    miss "no SPEF of $design is given"
    return
  }
  if {![file readable $path]} {
    miss "SPEF $path is missing"
    return
  }
  set found [spef_design $path]
  if {$found ne $design} {
    miss "SPEF $path is for design '$found', not $design"
  }
  set arguments [expr {$instance eq "" ? {} : [list -path $instance]}]
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$arguments $path} message]
  set warnings [sta::redirect_string_end]
  if {$failed} {
    miss "SPEF $path could not be read: $message"
    return
  }
  set unknown [regexp -all -line {Warning .*not found} $warnings]
  set where [expr {$instance eq "" ? "the top" : $instance}]
  note "read $path onto $where, $unknown names not found"
  if {$unknown} {
    dict incr ::figures spef_names_not_found $unknown
    set file [open $::out/spef_warnings.txt a]
    puts -nonewline $file $warnings
    close $file
  }
}

proc read_all_parasitics {} {
  figure spef_names_not_found 0
  file delete $::out/spef_warnings.txt
  if {$::role eq "engine"} {
    read_parasitics $::engine_spef spmv_engine
    foreach slice $::slice_names {
      read_parasitics $::slice_spef spmv_slice $slice
    }
  } else {
    read_parasitics $::slice_spef spmv_slice
  }
}

if {[catch {
  note "start"

  # Read the corner's libraries
  suppress_msg 1212
  foreach lib $liberty {
    if {![file readable $lib]} {
      stop "library $lib is missing"
    }
    read_liberty $lib
  }
  note "read [llength $liberty] libraries"

  # Read and link both netlists
  if {![file readable $slice_netlist]} {
    stop "slice netlist $slice_netlist is missing"
  }
  read_verilog $slice_netlist
  if {$role eq "engine"} {
    if {![file readable $engine_netlist]} {
      stop "engine netlist $engine_netlist is missing"
    }
    read_verilog $engine_netlist
    set top spmv_engine
  } else {
    set top spmv_slice
  }
  if {![link_design $top]} {
    stop "$top does not link"
  }

  # Find the slice copies
  set slice_names {}
  if {$role eq "engine"} {
    foreach instance [get_cells *] {
      if {[get_property $instance ref_name] eq "spmv_slice"} {
        lappend slice_names [get_full_name $instance]
      }
    }
    if {[llength $slice_names] != $slice_count} {
      stop "the engine holds [llength $slice_names] slices, not $slice_count"
    }
    foreach slice $slice_names {
      if {![get_property [get_cells $slice] is_hierarchical]} {
        stop "$slice is not replaced by the slice's netlist"
      }
    }
    note "slices [join $slice_names {, }]"
  }

  # Count the cells and refuse any without a timing model
  set cells 0
  set missing {}
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
      continue
    }
    incr cells
    if {[get_property $instance liberty_cell] eq "NULL"} {
      set master [get_property $instance ref_name]
      # Physical-only cells have no Liberty and no timing.
      if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict incr missing $master
      }
    }
  }
  figure cells $cells
  note "$cells cells"
  if {[dict size $missing]} {
    stop "cells without a timing model: $missing"
  }

  # Annotate parasitics, one SPEF for each level and slice copy
  set spef_given [expr {$role eq "engine" ? $engine_spef ne "" || $slice_spef ne "" : $slice_spef ne ""}]
  if {!$spef_given} {
    figure parasitics none
    if {$no_spef} {
      note "ran without parasitics (--no-spef), so wires have no delay"
    } else {
      miss "ran without parasitics: no SPEF given"
    }
  } else {
    figure parasitics spef
    read_all_parasitics
  }

  # Read the mode's constraints with the clocks propagated
  if {!$ideal_clocks} {
    set ::clock_tree_built 1
  }
  if {![file readable $sdc]} {
    stop "constraints $sdc are missing"
  }
  read_sdc $sdc
  if {$role eq "engine"} {
    # Derate the slices' x RAMs by 10% as the slice's constraints do, because the
    # engine's constraints name only the y RAMs and the x RAMs have a typical view only.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
  }
  if {$ideal_clocks} {
    figure clocks ideal
    note "clocks ideal (--ideal-clocks)"
  } else {
    figure clocks propagated
    set_propagated_clock [all_clocks]
  }

  # Read the parasitics again, since a load set after them is timed wrongly until then
  if {$spef_given} {
    read_all_parasitics
  }

  # Count drivers whose nets have no parasitics
  if {$spef_given} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set file [open $out/annotation.txt w]
    puts -nonewline $file $annotation
    close $file
    set listed ""
    set partial ""
    set names {}
    foreach line [split $annotation "\n"] {
      if {[regexp {^Found (\d+) unannotated drivers} $line -> listed]} {
        continue
      }
      if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        break
      }
      if {$listed ne "" && [string trim $line] ne ""} {
        lappend names [string trim $line]
      }
    }
    if {$listed eq "" || $partial eq ""} {
      stop "the parasitic annotation report could not be parsed"
    }

    # Leave out drivers with no load, such as unused input ports, whose nets have no wire
    set unannotated 0
    set unloaded 0
    foreach name $names {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && ![wire_loads $pin]} {
        incr unloaded
      } else {
        incr unannotated
      }
    }
    if {$unannotated + $unloaded != $listed} {
      stop "the parasitic annotation report lists [expr {$unannotated + $unloaded}] drivers, not $listed"
    }
    figure unannotated_drivers $unannotated
    figure unannotated_unloaded_drivers $unloaded
    figure partially_unannotated_drivers $partial
    note "$unannotated drivers without parasitics, $partial partly without, $unloaded more without parasitics and without loads"
    if {$unannotated + $partial > $unannotated_limit} {
      miss "[expr {$unannotated + $partial}] drivers are not or partly annotated, above the limit of $unannotated_limit (list in $out/annotation.txt)"
    }
    if {[dict get $figures spef_names_not_found] > 0} {
      miss "[dict get $figures spef_names_not_found] SPEF names are not in the netlist (list in $out/spef_warnings.txt)"
    }
  }

  # Report what the constraints leave unclocked or unconstrained
  sta::redirect_string_begin
  check_setup -verbose -no_clock -unconstrained_endpoints -loops
  set unchecked [sta::redirect_string_end]
  set file [open $out/check_setup.txt w]
  puts -nonewline $file $unchecked
  close $file
  set unclocked 0
  set unconstrained 0
  regexp {There (?:is|are) (\d+) unclocked register} $unchecked -> unclocked
  regexp {There (?:is|are) (\d+) unconstrained endpoint} $unchecked -> unconstrained
  figure unclocked_register_pins $unclocked
  figure unconstrained_endpoints $unconstrained
  note "$unclocked unclocked register pins, $unconstrained unconstrained endpoints"
  if {$unclocked} {
    miss "$unclocked register pins have no clock (list in $out/check_setup.txt)"
  }
  if {$unconstrained > $unconstrained_limit} {
    miss "$unconstrained endpoints are unconstrained, above the limit of $unconstrained_limit (list in $out/check_setup.txt)"
  }

  # Setup and hold slack
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    # An untimed check reads as OpenSTA's infinite slack.
    if {$worst > 1e20} {
      stop "no $check check is timed"
    }
    set total [sta::total_negative_slack_cmd $side]
    figure ${check}_worst_ps [ps $worst]
    figure ${check}_wns_ps [ps [expr {min(0.0, $worst)}]]
    figure ${check}_tns_ps [ps $total]
    figure ${check}_violations [sta::endpoint_violation_count $side]
    note "$check worst slack [ps $worst] ps, TNS [ps $total] ps, [sta::endpoint_violation_count $side] endpoints below zero"
    if {$worst < 0} {
      miss "$check worst slack [ps $worst] ps, TNS [ps $total] ps"
    }
  }

  # Report the worst paths
  note "reporting the worst paths"
  set report $out/paths.rpt
  report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count $path_count -fields {slew cap fanout} -digits 1 >> $report

  # Report the worst paths across a slice's edge
  if {$role eq "engine"} {
    set edges [get_pins [lmap slice $slice_names { string cat $slice /* }]]
    set file [open $out/crossing.tsv w]
    puts $file "check\tslack_ps\tstartpoint\tfrom\tendpoint\tto"
    foreach {check side} {setup max hold min} {
      note "finding the worst $check paths across a slice's edge"
      set ends [find_timing_paths -through $edges -path_delay $side -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        miss "no $check path crosses a slice's edge"
        continue
      }
      set rows {}
      foreach end $ends {
        set start [get_full_name [[[$end path] start_path] pin]]
        set finish [get_full_name [$end pin]]
        lappend rows [list [ps [$end slack]] $start $finish]
        puts $file "$check\t[ps [$end slack]]\t$start\t[level_of $start]\t$finish\t[level_of $finish]"
      }
      lassign [lindex $rows 0] slack start finish
      figure crossing_${check}_worst_ps $slack
      figure crossing_${check}_path "[level_of $start] $start -> [level_of $finish] $finish"
      note "worst $check across a slice's edge $slack ps, $start -> $finish"

      # Report them in full. This deletes the path ends found above, so it comes after their last use.
      report_checks -through $edges -path_delay $side -group_path_count $path_count \
        -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/crossing_$check.rpt
    }
    close $file
  }

  # List the hold slack of every endpoint in a slice, with its worst path's startpoint
  note "listing hold slack at the slice endpoints"
  set file [open $out/hold_endpoints.tsv w]
  puts $file "slice\tendpoint\tslack_ps\tstartpoint\tstart_level"
  set listed 0
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {$role eq "engine"} {
      set slice [level_of $name]
      if {$slice eq "top"} {
        continue
      }
      set local [string range $name [string length "$slice/"] end]
    } else {
      if {[get_property $pin is_port]} {
        continue
      }
      set slice alone
      set local $name
    }
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
    if {$path eq "NULL"} {
      continue
    }
    set start_pin [[$path start_path] pin]
    set start [get_full_name $start_pin]
    if {$role eq "engine"} {
      set start_level [level_of $start]
    } else {
      set start_level [expr {[get_property $start_pin is_port] ? "port" : "inside"}]
    }
    puts $file "$slice\t$local\t[ps [$path slack]]\t$start\t$start_level"
    incr listed
  }
  close $file
  figure hold_endpoints $listed
  note "$listed slice endpoints listed with their hold slack"
} message]} {
  stop "session error: $message"
}

note "done"
finish 1
