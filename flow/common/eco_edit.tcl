# Edits of a routed database: record it, legalize only what an ECO changed, and destroy
# the wires of the nets that the edit changed, for an incremental global route and a
# detailed route of those nets alone

# Read a routed database's parasitics and constraints for an ECO: the SPEF of each loaded
# corner from FOLDER/NAME_CORNER.spef, the constraints of the built tree from SDC, then the
# SPEFs again, since a load set after them is timed wrongly until they are read once more.
# Extraction in the ECO's session would reorder every routed wire and drop the patches,
# so the router would start from damaged wires; the SPEFs come from the views' sessions.
proc eco_read_timing { folder name sdc } {
  foreach pass { 1 2 } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $folder/${name}_$corner.spef
    }
    if { $pass == 1 } {
      set ::clock_tree_built 1
      read_sdc $sdc
      set_propagated_clock [all_clocks]
    }
  }
}

# Return a net's pins and ports, sorted
proc eco_net_pins { net } {
  set pins [lmap pin [$net getITerms] { $pin getName }]
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [lsort $pins]
}

# Return a cell's master, place and orientation
proc eco_inst_place { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Record each net's pins and each cell's master and place, before the edit
proc eco_record { } {
  set ::eco_old_pins {}
  set ::eco_old_places {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    dict set ::eco_old_pins [$net getName] [eco_net_pins $net]
  }
  foreach inst [$block getInsts] {
    dict set ::eco_old_places [$inst getName] [eco_inst_place $inst]
  }
}

# Legalize only the new and resized cells. Every other placed cell is locked, and set
# back to its own status after.
proc eco_legalize { max_displacement } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $::eco_old_places $name] \
      && [dict get $::eco_old_places $name] == [eco_inst_place $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Destroy the wires of each net whose pins changed or moved since eco_record; return the
# number of changed nets and of wires destroyed
proc eco_destroy_changed_wires { } {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::eco_old_places $name] || [dict get $::eco_old_places $name] != [eco_inst_place $inst] } {
      foreach pin [$inst getITerms] {
        if { [$pin getNet] != "NULL" } {
          dict set changed [[$pin getNet] getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![dict exists $::eco_old_pins $name] || [dict get $::eco_old_pins $name] != [eco_net_pins $net] } {
      dict set changed $name 1
    }
  }
  set destroyed 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  return [list [dict size $changed] $destroyed]
}
