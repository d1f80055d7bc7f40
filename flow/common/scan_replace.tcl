# Scan flop replacement

# Swap each flop for its scan twin by odb, because scan_replace crashes on this
# platform. The scan flops have only QN, like the flops that synthesis maps to.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
    lappend flops $inst
  }
}
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  if { ![regsub {^DFFHQN(x[0-9])_} $master_name {SDFH\1_} scan_name] } {
    utl::error FLW 911 "[$inst getName] is a $master_name, which has no scan twin."
  }
  set scan_master [$db findMaster $scan_name]

  # Note the old connections and place
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni { POWER GROUND } } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  # Replace the flop and join its scan enable
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# Open every clock gate in shift, the inferred ones included, whose SE synthesis tied low
set joined 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set enable_pin [$inst findITerm SE]
    if { [$enable_pin getNet] != $scan_enable } {
      $enable_pin disconnect
      $enable_pin connect $scan_enable
      incr joined
    }
  }
}

# Remove tie cells left driving nothing
foreach inst [$block getInsts] {
  if { [string match TIE* [[$inst getMaster] getName]] } {
    set output [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
    set net [$output getNet]
    if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "Scan: $swapped flops swapped, $joined clock gates joined to scan_en"
