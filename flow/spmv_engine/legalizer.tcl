# spmv_engine legalizer search range

# Widen the legalizer's search in the flow's own stages.
# The stock search of 500 sites by 100 rows cannot take a repair buffer that lands on a slice
# across the slice's edge into the north band, so the flow's calls would fail with DPL-0036.
if { [info commands ::stock_detailed_placement] == "" } {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement { args } {
    if { [lsearch $args -max_displacement] < 0 } {
      lappend args -max_displacement {200 50}
    }
    ::stock_detailed_placement {*}$args
  }
}
