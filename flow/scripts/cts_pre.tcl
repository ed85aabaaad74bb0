# sram clock pins off the tree
# the tree builder would give the macros a separate, earlier branch, so their clock pins leave the net here and
# are hung on a leaf of the register tree once it is built
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} continue
  set clock_net [[sta::sta_to_db_pin $pin] getNet]

  # a 1R1W bank reports one clock pin, and its other clock pin shares the net
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $clock_net} continue
    lappend ::macro_clock_pins [list [$inst getName] [$iterm getMTerm] [$clock_net getName]]
    $iterm disconnect
  }
}
utl::report "cts: [llength $::macro_clock_pins] macro clock pins set aside"
