# Slice names after routing

# Rename the scan port buffers and their nets, which scan stitching names after their
# port bit. A name such as scan_in[0]_scan_buffer begins like a bit of the scan_in
# port, and OpenSTA's SPEF reader then finds neither the instance nor its pins.
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if { [regexp {^(scan_(?:in|out))\[(\d+)\](_scan_buffer(?:ed)?)$} $name -> port index suffix] } {
    $object rename "${port}_${index}${suffix}"
    incr renamed
  }
}
puts "final_names: $renamed scan buffer instances and nets renamed"
write_db $::env(FINAL_ODB)
