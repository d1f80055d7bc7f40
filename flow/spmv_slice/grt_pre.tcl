# Slice global route preparation

# Keep the listed Vt flavours out of the repairs on global route parasitics
if { $::env(SLICE_REPAIR_DONT_USE) != "" } {
  set_dont_use $::env(SLICE_REPAIR_DONT_USE)
}
