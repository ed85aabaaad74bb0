# ECO of release 1.1, step post: the checks that need the routed wires, and their repair. Drivers of nets over the
# slew limit take the fastest flavour of their own width, which keeps every wire. Only when a clock leaf must
# change, a slew miss is left or a hold repair moves the worst hold slack or the count of hold misses does the
# step repair with placement estimates on the changed nets and route every signal net again: a route of only the
# changed nets around the kept wires (run eco-length-8) stopped on DRT-1231 at released pins of kept nets, as the
# six routes of the touched nets had (runs eco-length-1 to eco-length-4).
set ::eco_script eco_length_post
source [file join $::env(FLOW_SCRIPTS) eco_length_setup.tcl]
if {![dict size $new_flops]} { utl::error FLW 960 "eco_length_post: no new register in $::env(ECO_REPORT)" }

foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
eco_slack routed
eco_misses routed

# pins over the slew limit less ECO_SLEW_MARGIN percent, read from the checker's violator report
proc slew_pins {margin} {
  set limit [expr {320.0 * (1.0 - $margin / 100.0)}]
  set_max_transition $limit [current_design]
  set report [file join $::env(REPORTS_DIR) 5_9_eco_length_post_slew.rpt]
  report_check_types -max_slew -violators > $report
  set_max_transition 320 [current_design]
  set pins {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  close $channel
  return [lsort -unique $pins]
}

# the checker prints names without the database's escapes on brackets
proc pin_driver {pin} {
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} { utl::error FLW 962 "eco_length_post: no instance for $pin" }
  set net [[$inst findITerm $pin_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set over [slew_pins $::env(ECO_SLEW_MARGIN)]
set swapped 0
set drivers {}
foreach pin $over {
  set driver [pin_driver $pin]
  if {$driver eq "" || [dict exists $drivers [$driver getName]]} continue
  dict set drivers [$driver getName] 1
  set name [[$driver getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} continue
  set master [[ord::get_db] findMaster $faster]
  if {$master eq "NULL" || [$master getWidth] != [[$driver getMaster] getWidth]} continue
  $driver swapMaster $master
  incr swapped
}
set left [slew_pins 0]
utl::report "eco_length_post: [llength $over] pins within $::env(ECO_SLEW_MARGIN)% of the slew limit on\
 [dict size $drivers] drivers, $swapped drivers to SLVT, [llength $left] pins over the limit after"
eco_slack "slew swaps"

# Hold misses first take a slower threshold voltage on cells of their path, which keeps every wire as the slew
# swaps do: from the endpoint back to the launching register, a cell goes one flavour slower while its own
# worst setup slack stays at least ECO_HOLD_SETUP_ROOM ps, until the endpoint is 1 ps above hold. A delay
# buffer needs that room at the endpoint pin itself, which a miss next to a long path lacks.
proc slower_flavour {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} { return "" }
  set other [[ord::get_db] findMaster $stem[dict get {SL L L R} $flavour]]
  if {$other eq "NULL" || [$other getWidth] != [[$inst getMaster] getWidth]} { return "" }
  $inst swapMaster $other
  return $master
}
proc setup_of {sta_inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
set hold_swaps 0
set hold_tried {}
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 1.0]
  if {![llength $ends]} break
  set paths {}
  foreach end $ends {
    set start [get_property $end startpoint]
    set end_pin [[$end path] pin]
    set end_inst [sta::sta_to_db_inst [$end_pin instance]]
    set cells {}
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && $inst ne $end_inst && ![[$inst getMaster] isBlock]} {
        lappend cells [list $inst [$pin instance]]
      }
      if {$pin eq $start} break
    }
    lappend paths [list $end_pin $cells]
  }
  set before $hold_swaps
  foreach entry $paths {
    lassign $entry end_pin cells
    foreach cell $cells {
      lassign $cell inst sta_inst
      if {[get_property $end_pin slack_min] >= 1.0} break
      if {[dict exists $hold_tried [$inst getName]]} continue
      dict set hold_tried [$inst getName] 1
      set was [get_property $end_pin slack_min]
      set old [slower_flavour $inst]
      if {$old eq ""} continue
      if {[get_property $end_pin slack_min] <= $was || [setup_of $sta_inst] < $::env(ECO_HOLD_SETUP_ROOM)} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        continue
      }
      incr hold_swaps
    }
  }
  utl::report "eco_length_post hold round $round: [llength $ends] hold endpoints under 1 ps,\
 [expr {$hold_swaps - $before}] cells one flavour slower"
  if {$hold_swaps == $before} break
}
eco_slack "hold swaps"
eco_misses "hold swaps"

set changed [choose_leaves $new_flops $::env(ECO_CLOCK_DISTANCE)]
set hold_worst [expr {min([sta::worst_slack -corner fast -min], [sta::worst_slack -corner slow -min])}]
if {![dict size $changed] && $hold_worst >= 0 && ![llength $left]} {
  write_db $::env(ECO_OUTPUT)
  utl::report "eco_length_post: routed wires kept"
  utl::report "eco_length_post: done"
  exit
}

# The database as it stands, with its wires, is kept aside: when hold is the only reason to repair and the repair
# leaves the worst hold slack and the count of hold misses where they were, the step ends with it instead of
# routing every net again. In run eco-length-10 the step added 116 delay buffers for endpoints under its margin,
# left the one miss (-1.5 ps at FF, short of setup room) as it was, and routed every net again for nothing.
proc hold_state {} {
  set worst [expr {min([sta::worst_slack -corner fast -min], [sta::worst_slack -corner slow -min])}]
  set count [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  return [list $worst $count]
}
set hold_only [expr {![dict size $changed] && ![llength $left]}]
set kept_db [file rootname $::env(ECO_OUTPUT)]_wires_kept.odb
if {$hold_only} {
  set hold_before [hold_state]
  write_db $kept_db
}

# repair with the changed nets estimated; only new cells move
remove_fillers
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
foreach pin $left {
  set driver [pin_driver $pin]
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set changed [[$iterm getNet] getName] 1 }
    }
  }
}
filter_spef $::env(ECO_SPEF) $::env(ECO_SPEF_KEPT) $changed
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF_KEPT) }
eco_slack "leaves and slew nets estimated"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# only the drivers left over the limit may be resized
set free {}
if {[llength $left]} {
  foreach pin $left { dict set free [[pin_driver $pin] getName] 1 }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  foreach inst $held { $inst setDoNotTouch 0 }
  dict for {name flag} $free { [$block findInst $name] setPlacementStatus PLACED }
  detailed_placement
}
set ::hold_target $::env(ECO_HOLD_MARGIN)
set ::hold_keep_parasitics 1
set ::hold_prefix eco_length_post_hold
uplevel #0 [list source [file join $::env(FLOW_SCRIPTS) hold_fix.tcl]]
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { dict set added [$inst getName] 1 }
}
check_placement
dict for {name flag} $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set changed [[$iterm getNet] getName] 1 }
  }
}
filter_spef $::env(ECO_SPEF) $::env(ECO_SPEF_KEPT) $changed
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF_KEPT) }
eco_slack "repaired"
if {$hold_only} {
  lassign $hold_before worst_before count_before
  lassign [hold_state] worst_after count_after
  if {$worst_after < $worst_before + 0.1 && $count_after >= $count_before} {
    file copy -force $kept_db $::env(ECO_OUTPUT)
    file delete $kept_db
    utl::report "eco_length_post: the hold repair left [format %.1f $worst_after] ps and $count_after misses\
 (before [format %.1f $worst_before] ps and $count_before), so the routed wires are kept without its cells"
    utl::report "eco_length_post: done"
    exit
  }
  file delete $kept_db
}

set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::report "eco_length_post: [dict size $added] cells added, [dict size $changed] nets changed, wires of\
 $rerouted nets removed"
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/grt_pre.tcl
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_9_eco_length_post_route.rpt
eco_detailed_route $::env(REPORTS_DIR)/5_9_eco_length_post_drc.rpt
write_db $::env(ECO_OUTPUT)
utl::report "eco_length_post: done"
