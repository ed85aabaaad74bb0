source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set notes {}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc fail {text} { upvar #0 failures failures; lappend failures $text }

set die [$block getDieArea]
set core [$block getCoreArea]
set stage [lindex [split $::env(CHECK_ODB) _] 0]
set legalized [expr {[string match {3_[56]*} $::env(CHECK_ODB)] || [string match {3_place*} $::env(CHECK_ODB)] || $stage in {4 5 6}}]

# outline and starting utilization
set aspect [expr {[$die dx] / double([$die dy])}]
if {abs($aspect - 2.0) > 0.01} { fail [format "die aspect %.4f, target 2.0 within 0.01" $aspect] }
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set channel [open [file join $::env(REPORTS_DIR) synth_stat.txt]]
regexp {Chip area for module '\\hualien_lex': ([0-9.]+)} [read $channel] -> synth_area
close $channel
set start_utilization [expr {100.0 * $synth_area / $core_area}]
if {abs($start_utilization - 52.0) > 1.0} {
  fail [format "starting utilization %.1f%%, target 52%%" $start_utilization]
}

# utilization now
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
lappend notes [format "core %.1f x %.1f um, synthesized %.1f%%, now %.1f%% of the core" \
  [um [$core dx]] [um [$core dy]] $start_utilization $utilization]

# macros by master and index
set stacks {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set stacks $lane $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  } elseif {[[$inst getMaster] isBlock]} {
    fail "unexpected macro [$inst getName] ($master)"
  }
}
set lanes [dict size $stacks]
if {$lanes < 12 || $lanes > 18 || [dict size $banks] != 4} { fail "found $lanes stacks and [dict size $banks] banks" }

# flush means within one M4 pitch, the macros' placement step
set flush [[[$block getTech] findLayer M4] getPitch]
proc flush_north {inst} {
  upvar #0 core core flush flush
  return [expr {[$core yMax] - [[$inst getBBox] yMax] < $flush}]
}
proc flush_south {inst} {
  upvar #0 core core flush flush
  return [expr {[[$inst getBBox] yMin] - [$core yMin] < $flush}]
}

# stack rows
set north_lanes [expr {($lanes + 1) / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set inst [dict get $stacks $lane]
  set position [expr {$lane < $north_lanes ? $lane : $lane - $north_lanes}]
  set want [expr {$position % 2 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $want} { fail "lane $lane stack is [$inst getOrient], target $want" }
  if {$lane < $north_lanes && ![flush_north $inst]} { fail "lane $lane stack is not flush with the north edge" }
  if {$lane >= $north_lanes && ![flush_south $inst]} { fail "lane $lane stack is not flush with the south edge" }
  if {$position % 2 && [[[dict get $stacks [expr {$lane - 1}]] getBBox] xMax] != [[$inst getBBox] xMin]} {
    fail "lanes [expr {$lane - 1}] and $lane stacks do not stand back to back"
  }
  if {$position > 0 && [[[dict get $stacks [expr {$lane - 1}]] getBBox] xMin] >= [[$inst getBBox] xMin]} {
    fail "lane $lane stack is not east of lane [expr {$lane - 1}]"
  }
}

# reorder banks
set east_stack 0
dict for {lane inst} $stacks { set east_stack [expr {max($east_stack, [[$inst getBBox] xMax])}] }
foreach {bank column orientation edge} {0 west MY north 1 west MY south 2 east R0 north 3 east R0 south} {
  set inst [dict get $banks $bank]
  if {[$inst getOrient] ne $orientation} { fail "bank $bank is [$inst getOrient], target $orientation" }
  if {![flush_$edge $inst]} { fail "bank $bank is not flush with the $edge edge" }
  if {[[$inst getBBox] xMin] <= $east_stack} { fail "bank $bank is not east of the lane field" }
}
foreach {west east} {0 2 1 3} {
  if {[[[dict get $banks $west] getBBox] xMax] >= [[[dict get $banks $east] getBBox] xMin]} {
    fail "bank $west is not in the column west of bank $east"
  }
}
if {[[[dict get $banks 0] getBBox] xMin] != [[[dict get $banks 1] getBBox] xMin]} { fail "banks 0 and 1 are not one column" }
if {[[[dict get $banks 2] getBBox] xMin] != [[[dict get $banks 3] getBBox] xMin]} { fail "banks 2 and 3 are not one column" }

# keep-outs
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst [concat [dict values $stacks] [dict values $banks]] {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc inside_keepout {box} {
  upvar #0 keepouts keepouts
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return $name }
  }
  return ""
}
foreach row [$block getRows] {
  if {[set name [inside_keepout [$row getBBox]]] ne ""} { fail "row [$row getName] enters the keep-out of $name" }
}
if {$legalized} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[inside_keepout [$inst getBBox]] ne ""} { incr intruders }
  }
  if {$intruders} { fail "$intruders cells inside macro keep-outs" }
} else {
  lappend notes "cells are not legalized yet, so only rows were held to the keep-outs"
}

# pin sides
set east_order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} { fail "supply pin $name has a shape on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} { fail "port $name has [llength $bpins] pins"; continue }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M4 M5 M6 M7}} { fail "port $name is on $layer" }
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  switch -glob $name {
    s_axis_* { set want west }
    m_axis_* { set want east }
    default { set want south }
  }
  if {$side ne $want} { fail "port $name is on the $side edge, target $want" }
  if {[regexp {^m_axis_t(data|keep)\[(\d+)\]$} $name -> field bit]} {
    set token [expr {$field eq "data" ? $bit / 64 : $bit / 8}]
    lappend east_order [list $token [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  }
}
# every pin of token t lies north of every pin of token t+1
set lowest {}
foreach entry $east_order {
  lassign $entry token y name
  if {![dict exists $lowest $token] || $y < [dict get $lowest $token]} { dict set lowest $token $y }
}
foreach entry $east_order {
  lassign $entry token y name
  if {[dict exists $lowest [expr {$token - 1}]] && $y >= [dict get $lowest [expr {$token - 1}]]} {
    fail "port $name is not south of token [expr {$token - 1}]"
  }
}

# routing layers
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target M2 (M1 for pins) to M7"
}
set routed [expr {$stage in {5 6}}]

# middle band overflow
set band_bottom 0
set band_top [$core yMax]
dict for {lane inst} $stacks {
  if {$lane < $north_lanes} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set congestion [file join $::env(REPORTS_DIR) congestion.rpt]
if {$routed && [file exists $congestion]} {
  set channel [open $congestion]
  set overflow 0
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      if {$y1 * $dbu > $band_bottom && $y0 * $dbu < $band_top} { incr overflow }
    }
  }
  close $channel
  if {$overflow} { fail "$overflow global-route overflow markers in the middle band" }
  lappend notes "middle band [format %.1f [um [expr {$band_top - $band_bottom}]]] um tall, $overflow overflow markers"
} elseif {$routed} {
  lappend notes "global route wrote no congestion report, which it does only on overflow"
} else {
  lappend notes "not global-routed, so the middle band overflow was not checked"
}

# scan chains, traced from each scan_in
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc clock_port {iterm} {
  while {[set net [$iterm getNet]] ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
proc shift_targets {net} {
  # scan inputs reached from this net through buffers and inverters
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend found [list cell $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
proc fed_from_other_clock {inst} {
  set iterm [$inst findITerm D]
  while {[set net [$iterm getNet]] ne "NULL" && [set driver [driver_of $net]] ne ""} {
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return [expr {[clock_port [$source findITerm CLK]] ne [clock_port [$inst findITerm CLK]]}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    set iterm [$source findITerm A]
  }
  return 0
}

set scan_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} { fail "scan flop [$inst getName] has no scan enable" }
  } elseif {[regexp {^DFF} $master]} {
    lappend other_flops $inst
  }
}
foreach inst $other_flops {
  # only the reset synchronizers stay out of the chains
  if {[string match DFFASR* [[$inst getMaster] getName]]} continue
  set driver [driver_of [[$inst findITerm D] getNet]]
  while {$driver ne "" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || ![string match DFFASR* [[[$driver getInst] getMaster] getName]]} {
    fail "flop [$inst getName] is neither on a chain nor in a reset synchronizer"
  }
}

set lengths {}
set fab_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set length 0
  set previous_clock ""
  set last ""
  set latched 0
  while {1} {
    if {$net eq "NULL"} { fail "chain $chain breaks after $length flops"; break }
    set targets [shift_targets $net]
    if {[llength $targets] != 1} { fail "chain $chain forks or stops after $length flops ([llength $targets] loads)"; break }
    lassign [lindex $targets 0] kind target
    if {$kind eq "port"} {
      if {[$target getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends on [$target getName]" }
      break
    }
    set inst [$target getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      if {[clock_port [$inst findITerm CLK]] ne "clk_fab"} { fail "chain $chain lockup latch is not on clk_fab" }
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} { fail "chain $chain reaches $name"; break }
    if {[dict get $scan_flops $name]} { fail "chain $chain passes $name a second time"; break }
    dict set scan_flops $name 1
    set clock [clock_port [$inst findITerm CLK]]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      if {$previous_clock ne "clk_fab" || !$latched} { fail "chain $chain passes from $previous_clock to $clock without a lockup" }
      incr fab_chains
    }
    set previous_clock $clock
    set latched 0
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$last ne "" && [fed_from_other_clock $last]} { fail "chain $chain ends on [$last getName], fed from the other clock" }
  dict set lengths $chain $length
}
if {[dict size $lengths] != 16} { fail "[dict size $lengths] scan chains, target 16" }
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missing} { fail "$missing scan flops are on no chain" }
if {$fab_chains > 1} { fail "clk_fab flops are spread over $fab_chains chains" }
if {[dict size $lengths]} {
  set longest [tcl::mathfunc::max {*}[dict values $lengths]]
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  if {$longest > 1.05 * $shortest} { fail "chain lengths $shortest to $longest, more than 5% apart" }
  lappend notes "16 chains of $shortest to $longest flops"
}

foreach note $notes { puts "check_floorplan: note: $note" }
foreach failure $failures { puts "check_floorplan: FAIL $failure" }
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
