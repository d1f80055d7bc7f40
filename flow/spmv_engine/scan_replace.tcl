# spmv_engine scan flop replacement
source $::env(PROJECT_DIR)/flow/spmv_engine/views.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin by odb.
# The reset synchronizers' flops have an asynchronous reset, which no scan flop has, so they stay
# out of the chains; test_mode bypasses them.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
    continue
  }
  if { ![regsub {^DFFHQN(x[0-9])_} [$master getName] {SDFH\1_} scan_name] } {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_replace: $swapped flops swapped, [llength $kept] kept without scan"
foreach flop $kept {
  puts "scan_replace: kept $flop"
}
if { [llength $kept] > 0 && ![regexp {ASR} [join $kept]] } {
  error "scan_replace: a flop other than a reset synchronizer stage has no scan twin"
}

# Open every clock gate in shift, the inferred ones too, whose SE synthesis tied low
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
puts "scan_replace: $joined clock gates joined to scan_en"

# Remove tie cells left driving nothing
foreach inst [$block getInsts] {
  if { [string match TIE* [[$inst getMaster] getName]] } {
    set net [[lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0] getNet]
    if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
}

write_db $::env(ENGINE_OUT)
