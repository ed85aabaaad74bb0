read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# east edge pins, north to south
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] < [$die xMax]} continue
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend pins [list [$bterm getName] [ord::dbu_to_microns [expr {$centre - [$die yMin]}]] \
        [[$box getTechLayer] getName]]
    }
  }
}
if {![llength $pins]} { utl::error FLW 940 "no pins on the east edge of [$block getName]" }

# offsets run north from the south-east corner of the die
set channel [open $::env(PIN_ORDER_FILE) w]
puts $channel "# [$block getName] east edge, [llength $pins] pins, from $::env(CHECK_ODB) by flow/scripts/pin_order.tcl"
puts $channel [format "%-20s %-5s %10s %s" pin edge offset_um layer]
foreach pin [lsort -real -decreasing -index 1 $pins] {
  lassign $pin name offset layer
  puts $channel [format "%-20s %-5s %10.3f %s" $name east $offset $layer]
}
close $channel
utl::report "pin order: [llength $pins] east edge pins in [file tail $::env(PIN_ORDER_FILE)]"
