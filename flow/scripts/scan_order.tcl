# scan order by clock leaf
# the chains were stitched by location before the tree existed, so three in four shift paths joined flops on
# different leaves and needed hold buffers. Each chain keeps its flops, its head and its tail, and its flops are
# put in order leaf by leaf, so that most shift paths start and end on one leaf net.
set block [ord::get_db_block]

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_next {net} {
  # the element whose shift input this net drives: a flop's SI, the lockup latch or the scan_out buffer. Placement
  # repair may have put buffers between a flop's QN and the next SI, so those are followed and noted.
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} { return $inst }
    if {$pin eq "D" && [string match scan_lockup* [$inst getName]]} { return $inst }
    if {$pin eq "A" && [string match scan_out_*_buffer [$inst getName]]} { return $inst }
    if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} { lappend buffers $inst }
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set found [scan_next $output]
    if {$found ne ""} {
      lappend ::scan_buffers $buffer
      return $found
    }
  }
  return ""
}

source [file join $::env(FLOW_SCRIPTS) scan_common.tcl]

# clocks of the scan flops
set ::scan_clock_of {}
foreach clock {clk_core clk_fab} {
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict set ::scan_clock_of [[sta::sta_to_db_inst $register] getName] $clock
  }
}

set ::scan_buffers {}
set joined_before 0
set joined_after 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue

  # trace the chain
  set head_buffer [$block findInst scan_in_${index}_buffer]
  set head_net [[$head_buffer findITerm Y] getNet]
  set flops {}
  set net $head_net
  while {1} {
    set inst [scan_next $net]
    if {$inst eq ""} { utl::error FLW 940 "scan chain $index breaks at net [$net getName]" }
    if {[string match scan_out_*_buffer [$inst getName]]} break
    if {[string match scan_lockup* [$inst getName]]} {
      # the clk_fab part and its latch stay as they are
      set flops {}
      set head_net [[$inst findITerm Q] getNet]
      set net $head_net
      continue
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set tail_buffer $inst

  # leaf groups, west half up and east half down
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set xs [lsort -integer [lmap inst $flops {lindex [scan_centre $inst] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [scan_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set entry [list [expr {$sum_y / $count}] $members]
    if {$sum_x / $count < $middle} { lappend up $entry } else { lappend down $entry }
  }
  set order {}
  foreach entry [lsort -integer -index 0 $up] {
    set members [lindex $entry 1]
    lappend order {*}[lmap pair [lsort -integer -index 0 [lmap inst $members {list [lindex [scan_centre $inst] 1] $inst}]] {lindex $pair 1}]
  }
  foreach entry [lsort -integer -decreasing -index 0 $down] {
    set members [lindex $entry 1]
    lappend order {*}[lmap pair [lsort -integer -decreasing -index 0 [lmap inst $members {list [lindex [scan_centre $inst] 1] $inst}]] {lindex $pair 1}]
  }

  # a chain must not end on a synchronizer's first stage
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![drives_from_other_clock [lindex $order $last] $::scan_clock_of]} break
  }
  if {$last != [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }

  # restitch
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set previous [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]
    if {$previous eq [[[lindex $flops $i] findITerm CLK] getNet]} { incr joined_before }
  }
  set net $head_net
  foreach inst $order {
    set shift_input [$inst findITerm SI]
    $shift_input disconnect
    $shift_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set tail_input [$tail_buffer findITerm A]
  $tail_input disconnect
  $tail_input connect $net
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]
    if {$previous eq [[[lindex $order $i] findITerm CLK] getNet]} { incr joined_after }
  }
}

# buffers that served only the old shift paths
set removed 0
set pending [lsort -unique $::scan_buffers]
while {[llength $pending]} {
  set kept {}
  foreach buffer $pending {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} {
      lappend kept $buffer
      continue
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  if {[llength $kept] == [llength $pending]} break
  set pending $kept
}
utl::report "scan order: shift paths within one leaf $joined_before before, $joined_after after,\
  $removed shift buffers removed"
