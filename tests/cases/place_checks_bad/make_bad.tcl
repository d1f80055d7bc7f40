# Spoiled placement for the placement gate
read_db $::env(DATABASE)
set block [ord::get_db_block]

# move the first RAM off the grid and unfix it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] + 1}] [lindex $location 1]
    puts "make_bad: moved [$inst getName] by one database unit"
    break
  }
}

# cut the supply pins of one tap cell off VDD
foreach inst [$block getInsts] {
  if {[string match *TAP* [[$inst getMaster] getName]]} {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] eq "POWER"} {
        $term disconnect
      }
    }
    puts "make_bad: disconnected the supply of [$inst getName]"
    break
  }
}
write_db $::env(BAD_DATABASE)
