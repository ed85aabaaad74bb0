read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

# cells by threshold flavour, fill, taps and decaps left out
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr counts $flavour }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
puts [format "check_vt: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] $share]
if {$share > 28.0} {
  puts "check_vt: FAIL SLVT share above 28%"
  exit 1
}
puts "check_vt: pass"
