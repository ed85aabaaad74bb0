set ::eco_script eco_length
set step $::env(ECO_STEP)
if {$step ni {place repair route}} { utl::error FLW 972 "eco_length: no step $step" }
source [file join $::env(FLOW_SCRIPTS) eco_length_setup.tcl]

set added {}
foreach name [dict get $patch created] { dict set added $name 1 }
set touched [concat [dict get $patch nets_touched] [dict get $patch nets_created]]

# released cells stay where they are, and only the new ones are legalized
proc lock_released {added} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $added [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

# New cells keep ECO_PAD_SITES free sites on each side when legalized, so that they do not pack the free space
# beside released cells solid (run eco-length-5: 5 um squares with ECO cells reached 80 to 97% of cell area).
proc legalize {added} {
  set locked [lock_released $added]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $added [$inst getName]]} { dpl::set_padding_inst $inst $::env(ECO_PAD_SITES) $::env(ECO_PAD_SITES) }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# new and touched nets take placement estimates, every other net its extracted parasitics. Estimates from the
# global route stopped the repair on a released net whose route did not reach its pins (RSZ-0074). The place
# step writes the parasitics that the later steps read, without the clock leaves that it changed.
set ::eco_spef $::env(ECO_SPEF)
proc eco_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} { read_spef -corner $corner $::eco_spef }
}

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/grt_pre.tcl

# The patch puts each new cell at the mean place of the cells that it connects to. A global placement of the
# new cells alone, every released cell locked, spreads them to a target density before legalization.
if {$step eq "place"} {
  remove_fillers
  set locked [lock_released $added]
  global_placement -skip_initial_place -skip_io -density $::env(ECO_GPL_DENSITY) \
    -pad_left $::env(ECO_PAD_SITES) -pad_right $::env(ECO_PAD_SITES)
  foreach inst $locked { $inst setPlacementStatus PLACED }
  legalize $added
  set changed [choose_leaves $new_flops $::env(ECO_CLOCK_DISTANCE)]
  filter_spef $::env(ECO_SPEF) $::env(ECO_SPEF_PLACED) $changed
  set ::eco_spef $::env(ECO_SPEF_PLACED)
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_6_eco_length_place.rpt -verbose
  eco_parasitics
  eco_slack "placed"
  eco_misses "placed"
  write_db $::env(ECO_OUTPUT)
  utl::report "eco_length: done"
  exit
}

# repair
if {$step eq "repair"} {
eco_parasitics
# The repairs size and buffer the new logic and the nets that it loads. They may also resize a released cell
# on a path that the new loads slowed, but a released cell must keep its place and its width, so a resize to
# another width goes back to the released size in the flavour that the repair chose, and later rounds repair
# what that undid with moves that keep every released width. Hold at the new registers and at the reorder
# banks' write data pins gets the flow's own pass as well.
set released {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} { dict set released [$inst getName] [[$inst getMaster] getName] }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal
eco_slack "first repair"

proc narrow_released {released} {
  set block [ord::get_db_block]
  set narrowed 0
  dict for {name old_name} $released {
    set inst [$block findInst $name]
    set old [[ord::get_db] findMaster $old_name]
    if {$inst eq "NULL" || [[$inst getMaster] getWidth] == [$old getWidth]} continue
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
    regsub {_ASAP7_75t_\w+$} $old_name "_ASAP7_75t_$flavour" same_width
    set master [[ord::get_db] findMaster $same_width]
    if {$master eq "NULL" || [$master getWidth] != [$old getWidth]} { set master $old }
    $inst swapMaster $master
    incr narrowed
  }
  return $narrowed
}
utl::report "eco_length: [narrow_released $released] released cells back to their released width"

proc new_cells {released} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $released [$inst getName]]} { dict set added [$inst getName] 1 }
  }
  return $added
}

# Later rounds size the new cells with every released cell held, then buffer and swap pins and flavours without
# holding them, since the buffering stops on a held load pin (RSZ-3006). Legalizing the new cells costs the paths
# through them up to 50 ps, so each round ends legalized.
foreach pass {1 2} {
  dict for {name old_name} $released { [$block findInst $name] setDoNotTouch 1 }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap -skip_gate_cloning \
    -skip_buffer_removal
  dict for {name old_name} $released { [$block findInst $name] setDoNotTouch 0 }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence swap,buffer,split -skip_gate_cloning \
    -skip_buffer_removal
  set wider [narrow_released $released]
  if {$wider} { utl::warn FLW 970 "eco_length setup pass $pass: $wider released cells resized again, put back" }
  legalize [new_cells $released]
  eco_parasitics
  eco_slack "setup pass $pass"
}

# The routed wires of new nets ran longer than their placement estimates: after a repair with a 10% slew margin,
# 28 nets of new drivers reached up to 0.396 ns at SS against the 0.32 ns limit (run eco-length-9). Nets that
# connect to a new cell are repaired again with a wider margin, every other net held. Released cells are not held,
# since buffering stops on a held load pin (RSZ-3006), so a released cell resized to another width goes back to
# its own width in the new flavour.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set released_only 1
  foreach iterm [$net getITerms] {
    if {![dict exists $released [[$iterm getInst] getName]]} {
      set released_only 0
      break
    }
  }
  if {$released_only} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -slew_margin $::env(ECO_NEW_SLEW_MARGIN)
foreach net $held_nets { $net setDoNotTouch 0 }
set wider [narrow_released $released]
if {$wider} { utl::warn FLW 973 "eco_length slew pass: $wider released cells resized, put back to their width" }
legalize [new_cells $released]
eco_parasitics
eco_slack "slew pass"

# Hold comes last, since rebuffering for setup takes hold buffers out again. repair_timing estimates every net,
# the clock tree too, which moved the skew at new scan flops by up to 60 ps against the extracted tree, so hold
# is mended by the flow's own pass on the extracted parasitics. That pass legalizes as it goes, so the released
# cells stay locked around it.
set ::hold_target $::env(ECO_HOLD_MARGIN)
set ::hold_keep_parasitics 1
foreach pass {1 2 3} {
  if {[sta::worst_slack -corner fast -min] >= $::hold_target && [sta::worst_slack -corner slow -min] >= $::hold_target} break
  set locked [lock_released [new_cells $released]]
  set ::hold_prefix eco_length_hold_$pass
  uplevel #0 [list source [file join $::env(FLOW_SCRIPTS) hold_fix.tcl]]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  eco_parasitics
  eco_slack "hold pass $pass"
}
check_placement
eco_misses repaired
set channel [open $::env(ECO_OUTPUT).added w]
puts $channel [join [dict keys [new_cells $released]] \n]
close $channel
write_db $::env(ECO_OUTPUT)
utl::report "eco_length: done"
exit
}

# route
# Routes of the touched nets alone stopped on DRT-1231 (a pin without access point), each time at the scan
# enable pin of a released flop on a scan enable net that the ECO had not touched and whose wires it kept, and
# routing such a net again only moved the stop to another one later in the route (four pins in five attempts).
# Every net that reaches a scan enable pin therefore loses its wires too. When the log of a stopped run is
# given, the nets of the pins that it names lose their wires as well.
set extra_pins {}
if {[info exists ::env(ECO_FAILED_LOG)] && $::env(ECO_FAILED_LOG) ne ""} {
  set channel [open $::env(ECO_FAILED_LOG)]
  foreach line [split [read $channel] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} { lappend extra_pins $pin }
  }
  close $channel
  if {![llength $extra_pins]} { utl::error FLW 971 "eco_length: no DRT-1231 pin in $::env(ECO_FAILED_LOG)" }
}
set channel [open $::env(ECO_INPUT).added]
foreach name [split [string trim [read $channel]] \n] { dict set added $name 1 }
close $channel
# ECO_REROUTE_ALL (the make default) routes every signal net again, as release 1.0's own ECO did: with released
# wires kept, every route stopped on DRT-1231 at a pin of a kept net (eco/eco.mk). Its wires go before the global
# route, so that every net gets a new guide: run eco-length-5 removed them after it, routed the released nets
# along release 1.0's guides beside new guides that had avoided the released wires, and its detailed route was
# still at 1,861 violations after ten iterations.
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)}]
set rerouted 0
if {$reroute_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_6_eco_length_route.rpt -verbose
if {[info exists ::env(ECO_GLOBAL_ONLY)] && $::env(ECO_GLOBAL_ONLY)} {
  # a trial that stops at the global route, to judge a placement
  utl::report "eco_length: global route only"
  exit
}

# the wires of every net that the patch or the repair touched go, and the detailed router routes them again
# around the released wires
set nets {}
foreach name $touched { dict set nets $name 1 }
foreach pin $extra_pins {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] 1 }
}
set scan_enable_nets 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set name [[$iterm getNet] getName]
  if {![dict exists $nets $name]} {
    dict set nets $name 1
    incr scan_enable_nets
  }
}
dict for {name flag} $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
  }
}
if {$reroute_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set nets [$net getName] 1 }
  }
}
dict for {name flag} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::report "eco_length: [dict size $added] cells added, wires of $rerouted released nets removed,\
 [dict size $nets] nets to route ($scan_enable_nets scan enable nets among them)"

eco_detailed_route $::env(REPORTS_DIR)/5_6_eco_length_drc.rpt
write_db $::env(ECO_OUTPUT)
utl::report "eco_length: done"
