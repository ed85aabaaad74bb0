set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

source [file join $::env(FLOW_SCRIPTS) scan_common.tcl]

# scan flops by clock
set clock_of {}
foreach clock {clk_core clk_fab} {
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict set clock_of [[sta::sta_to_db_inst $register] getName] $clock
  }
}
set core_flops {}
set fab_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $clock_of $name]} { utl::error FLW 920 "scan flop $name has no clock" }
  if {[dict get $clock_of $name] eq "clk_fab"} { lappend fab_flops $inst } else { lappend core_flops $inst }
}

# chain sizes
# the clk_fab flops lead the chain whose input pin lies nearest them
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { dict set scan_inputs $index $bterm }
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} { dict set scan_outputs $index $bterm }
}
set chains [dict size $scan_inputs]
set total [expr {[llength $core_flops] + [llength $fab_flops]}]
set ranked {}
foreach index [dict keys $scan_inputs] {
  lappend ranked [list [lindex [pin_centre [dict get $scan_inputs $index]] 0] $index]
}
set chain_order [lmap pair [lsort -integer -index 0 $ranked] {lindex $pair 1}]

set fab_x 0
foreach inst $fab_flops { incr fab_x [lindex [centre $inst] 0] }
set fab_x [expr {[llength $fab_flops] ? $fab_x / [llength $fab_flops] : 0}]
set fab_chain [lindex $chain_order 0]
foreach index $chain_order {
  set distance [expr {abs([lindex [pin_centre [dict get $scan_inputs $index]] 0] - $fab_x)}]
  if {$distance < abs([lindex [pin_centre [dict get $scan_inputs $fab_chain]] 0] - $fab_x)} { set fab_chain $index }
}

set length {}
set position 0
foreach index $chain_order {
  set size [expr {$total / $chains + ($position < $total % $chains ? 1 : 0)}]
  dict set length $index $size
  incr position
}
if {[llength $fab_flops] > [dict get $length $fab_chain]} {
  utl::error FLW 921 "[llength $fab_flops] clk_fab flops do not fit one chain of [dict get $length $fab_chain]"
}

# chain order, one strip each
set by_x [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [centre $inst] 0] $inst}]]
set members {}
set start 0
foreach index $chain_order {
  set count [expr {[dict get $length $index] - ($index == $fab_chain ? [llength $fab_flops] : 0)}]
  set strip [lrange $by_x $start [expr {$start + $count - 1}]]
  incr start $count
  set half [expr {[llength $strip] / 2}]
  set west [lmap pair [lrange $strip 0 [expr {$half - 1}]] {lindex $pair 1}]
  set east [lmap pair [lrange $strip $half end] {lindex $pair 1}]
  set up [lsort -integer -index 0 [lmap inst $west {list [lindex [centre $inst] 1] $inst}]]
  set down [lsort -integer -decreasing -index 0 [lmap inst $east {list [lindex [centre $inst] 1] $inst}]]
  dict set members $index [lmap pair [concat $up $down] {lindex $pair 1}]
}

# a chain must not end on a synchronizer's first stage, so a last flop fed from the other clock moves back
foreach index $chain_order {
  set chain [dict get $members $index]
  for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
    if {![drives_from_other_clock [lindex $chain $last] $clock_of]} break
  }
  if {$last != [llength $chain] - 1} {
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    dict set members $index $chain
  }
}

# stitch
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach index $chain_order {
  set chain [dict get $members $index]
  # the input pin drives nothing in the netlist, so it gets its port buffer here, which hold repair can then use
  set input_pin [dict get $scan_inputs $index]
  set pin_net [$input_pin getNet]
  if {$pin_net eq "NULL"} {
    set pin_net [odb::dbNet_create $block [$input_pin getName]]
    $input_pin connect $pin_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_${index}_buffer"]
  [$buffer findITerm A] connect $pin_net
  set shift_net [output_net $buffer Y]
  lassign [pin_centre $input_pin] x y
  $buffer setLocation $x [expr {$y + 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  set elements [list [$input_pin getName]]

  # a latch on clk_fab, open while it is low, holds the last clk_fab bit for half a cycle, so the first clk_core
  # flop keeps its hold margin whatever the skew between the two trees
  if {$index == $fab_chain && [llength $fab_flops]} {
    set fab_order [lsort -integer -index 0 [lmap inst $fab_flops {list [lindex [centre $inst] 0] $inst}]]
    foreach pair $fab_order {
      set inst [lindex $pair 1]
      [$inst findITerm SI] connect $shift_net
      [$inst findITerm SE] connect $scan_enable
      set shift_net [output_net $inst QN]
      lappend elements [$inst getName]
    }
    set last_fab [lindex $fab_order end 1]
    set latch [odb::dbInst_create $block $latch_master scan_lockup]
    [$latch findITerm D] connect $shift_net
    [$latch findITerm CLK] connect [[$last_fab findITerm CLK] getNet]
    set shift_net [output_net $latch Q]
    lassign [centre $last_fab] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    lappend elements scan_lockup
  }

  foreach inst $chain {
    [$inst findITerm SI] connect $shift_net
    [$inst findITerm SE] connect $scan_enable
    set shift_net [output_net $inst QN]
    lappend elements [$inst getName]
  }

  # the output pin is tied low in the netlist. It gets its own net and a buffer from the last flop, and the tie
  # cell and any port buffer left without a load are removed.
  set output_pin [dict get $scan_outputs $index]
  set old_net [$output_pin getNet]
  $output_pin disconnect
  set pin_net [odb::dbNet_create $block "scan_out_${index}_pin"]
  $output_pin connect $pin_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${index}_buffer"]
  [$buffer findITerm A] connect $shift_net
  [$buffer findITerm Y] connect $pin_net
  lassign [pin_centre $output_pin] pin_x pin_y
  lassign [centre [lindex $chain end]] x y
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  while {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    set loads 0
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} break
    set next "NULL"
    if {[set input [$driver findITerm A]] ne "NULL"} { set next [$input getNet] }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
  }
  lappend elements [$output_pin getName]

  set flops [llength [lsearch -all -not -regexp $elements {^scan_(in|out)\[|^scan_lockup$}]]
  puts $report "chain $index flops $flops: [join $elements { }]"
  utl::report "scan chain $index: $flops flops"
}
close $report

global_connect
