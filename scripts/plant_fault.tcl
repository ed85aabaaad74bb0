read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set fault $::env(FAULT)

proc stack_of {lane} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    if {[regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index] && $index == $lane} { return $inst }
  }
  error "no stack macro for lane $lane"
}

# the scan flop that this net shifts into, through buffers and inverters
proc next_flop {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend pending [[$inst findITerm Q] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} { error "net [$net getName] shifts into [llength $found] scan flops" }
  return [lindex $found 0]
}

proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set count 0} {$count < $position} {incr count} {
    set inst [next_flop $net]
    set net [[$inst findITerm QN] getNet]
  }
  return $inst
}

switch $fault {
  misstitch {
    # flop 800 of chain 5 takes its shift input from flop 600 of chain 6
    set victim [chain_flop 5 800]
    set source [chain_flop 6 600]
    set shift_input [$victim findITerm SI]
    set old_net [[$shift_input getNet] getName]
    $shift_input disconnect
    $shift_input connect [[$source findITerm QN] getNet]
    puts "plant_fault: [$victim getName] SI moved from $old_net to [[[$source findITerm QN] getNet] getName] ([$source getName] QN)"
  }
  rotated {
    set inst [stack_of 2]
    set box [$inst getBBox]
    set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation [lindex $before 0] [lindex $before 1]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "plant_fault: [$inst getName] turned to [$inst getOrient], box $before now\
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
  overlap {
    # lane 1 stands back to back with lane 0, so a shift west of 2.16 um (40 placement sites) overlaps it
    set inst [stack_of 1]
    set shift [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $shift}] $y
    $inst setPlacementStatus FIRM
    puts "plant_fault: [$inst getName] moved from x $x to x [[$inst getBBox] xMin], [[stack_of 0] getName] ends at x\
      [[[stack_of 0] getBBox] xMax]"
  }
  slvt {
    # regular-threshold cells take their SLVT twins until SLVT passes 30% of the cells
    set total 0
    set slvt 0
    set regular {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
      if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} continue
      incr total
      if {$flavour eq "SL"} { incr slvt }
      if {$flavour eq "R"} { lappend regular $inst }
    }
    set wanted [expr {int(ceil(0.30 * $total)) - $slvt}]
    set swapped 0
    foreach inst $regular {
      if {$swapped >= $wanted} break
      set twin [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
      if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
      if {[$inst swapMaster $twin]} { incr swapped }
    }
    puts "plant_fault: $swapped of $total cells swapped to SLVT, [expr {$slvt + $swapped}] SLVT in all"
  }
  unpinned {
    # the east stream loses its pin shapes, as if pin placement had skipped it
    set removed 0
    foreach bterm [$block getBTerms] {
      if {![string match m_axis_* [$bterm getName]]} continue
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
        incr removed
      }
    }
    puts "plant_fault: $removed east stream pins removed"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(FAULT_OUTPUT)
puts "plant_fault: $fault written to $::env(FAULT_OUTPUT)"
