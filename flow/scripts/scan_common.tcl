proc drives_from_other_clock {inst clock_of} {
  # true when the D input is fed, through buffers and inverters only, by a flop of another clock
  set iterm [$inst findITerm D]
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    if {[dict exists $clock_of [$source getName]]} {
      return [expr {[dict get $clock_of [$source getName]] ne [dict get $clock_of [$inst getName]]}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} { return 0 }
    set iterm [$source findITerm A]
  }
  return 0
}
