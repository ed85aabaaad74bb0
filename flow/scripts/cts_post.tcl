set block [ord::get_db_block]

proc tree_leaves {net} {
  # nets below this one, through clock buffers, that reach register clock pins
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } else {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $current }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return {0 0}
}

# sram clock pins onto the register tree
foreach entry $::macro_clock_pins {
  lassign $entry inst_name mterm net_name
  set inst [$block findInst $inst_name]
  # distance is measured to the clock pin itself, which sits on the macro's pin edge
  set box [[$inst findITerm [$mterm getName]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { set best [$block findNet $net_name] }
  [$inst findITerm [$mterm getName]] connect $best
  utl::report "cts: $inst_name/[$mterm getName] on [$best getName]"
}

source [file join $::env(FLOW_SCRIPTS) scan_order.tcl]

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(HUALIEN_SDC)
estimate_parasitics -placement

# timing repair
repair_timing_helper
source [file join $::env(FLOW_SCRIPTS) hold_fix.tcl]
detailed_placement
check_placement -verbose
