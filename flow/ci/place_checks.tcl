# Placement gate
set database $::env(DATABASE)
if {![file exists $database]} {
  puts "place_checks: FAIL, $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

# check legality of cells and macros
puts "place_checks: legality of every instance in $database"
if {[catch {check_placement -verbose} message]} {
  puts "place_checks: FAIL, $message"
  incr failures
}

# check macros inside the core and on the manufacturing grid
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "place_checks: FAIL, macro [$inst getName] lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "place_checks: FAIL, macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "place_checks: FAIL, macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr failures
  }
}

# check every supply pin sits on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      if {$loose < 10} {
        puts "place_checks: FAIL, [$inst getName]/[[$term getMTerm] getName] is on no supply net"
      }
      incr loose
    }
  }
}
if {$loose > 0} {
  puts "place_checks: FAIL, $loose supply pins are on no net"
  incr failures
}

# check every supply net is one connected grid
foreach net {VDD VSS} {
  puts "place_checks: supply $net"
  if {[catch {check_power_grid -net $net} message]} {
    puts "place_checks: FAIL, $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "place_checks: FAIL, $failures problems"
  exit 1
}
puts "place_checks: PASS"
exit 0
