# ECO of release 1.1, step clock: the clock leaves of the new registers, chosen again on the routed database.
# The patch hangs each new register on the clock leaf of the released register nearest to it in name, and the
# placement then moves the new cells towards their fan-in. In run eco-length-7 that left 35 new registers of the
# reorder bank's forward data on one leaf of 14 released sinks, up to 160 um from its driver: 49 sinks, a route
# of 99 ps to the farthest clock pin at the fast corner, 299 ps of slew and hold misses of up to -46.7 ps there.
# Here each new register that sits farther than ECO_CLOCK_DISTANCE from its leaf driver, or on a leaf with more
# sinks than any leaf of the released tree has, moves to the nearest leaf of the same tree with room. Leaves of
# one tree share the root through buffers only, so the register keeps its clock. The flow's hold pass then runs
# on the extracted wires, with placement estimates on the changed nets. Every signal net is then routed again
# from new guides, as in the route step: a route of the 480 changed nets around the kept wires (run
# eco-length-8) stopped in its third iteration on DRT-1231 at two released pins of kept nets, as the six routes
# of the touched nets had (runs eco-length-1 to eco-length-4).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(HUALIEN_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

package require json
set channel [open $::env(ECO_REPORT)]
set patch [json::json2dict [read $channel]]
close $channel
set new_flops {}
foreach name [dict get $patch new_flops] { dict set new_flops $name 1 }
if {![dict size $new_flops]} { utl::error FLW 960 "eco_length_clock: no new register in $::env(ECO_REPORT)" }

proc eco_slack {label} {
  set line "eco_length_clock $label:"
  foreach corner {slow fast} {
    append line [format " %s setup %.1f ps hold %.1f ps," $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  utl::report [string trimright $line ,]
}

# the released parasitics without the given nets, which then take placement estimates
proc plain {name} { return [string map {\\ ""} $name] }
proc filter_spef {from to dropped} {
  set source [open $from]
  set target [open $to w]
  set section ""
  set skipping 0
  set indices {}
  set kept 0
  while {[gets $source line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {[string match {\*D_NET *} $line]} {
      set section nets
      set net [lindex [regexp -all -inline {\S+} $line] 1]
      set skipping [expr {[dict exists $indices $net] || [dict exists $dropped [plain $net]]}]
      if {!$skipping} { incr kept }
    } elseif {$section eq "map" && [string index $line 0] eq "*"} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 2} {
        if {[dict exists $dropped [plain [lindex $fields 1]]]} { dict set indices [lindex $fields 0] 1 }
      } else {
        set section ""
      }
    }
    if {!$skipping} { puts $target $line }
    if {[string match {\*END*} $line]} { set skipping 0 }
  }
  close $source
  close $target
  return $kept
}

proc eco_parasitics {dropped} {
  set kept [filter_spef $::env(ECO_SPEF) $::env(ECO_SPEF_KEPT) $dropped]
  if {$kept < 1000} { utl::error FLW 961 "eco_length_clock: only $kept nets kept from $::env(ECO_SPEF)" }
  estimate_parasitics -placement
  foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF_KEPT) }
}

foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
eco_slack routed

# the leaves: nets of the tree builder's leaf level, grouped by tree
proc leaf_tree {name} {
  if {[regexp {^clknet_leaf_\d+_(.+)$} $name -> tree]} { return "leaf:$tree" }
  if {[regexp {^clknet_\d+_\d+__leaf_(.+)$} $name -> tree]} { return "gated:$tree" }
  return ""
}

set trees {}
set sinks {}
set places {}
set released_most 0
foreach net [$block getNets] {
  set tree [leaf_tree [$net getName]]
  if {$tree eq ""} continue
  set driver ""
  set count 0
  set released 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr count
      if {![dict exists $new_flops [[$iterm getInst] getName]]} { incr released }
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  dict lappend trees $tree $net
  dict set sinks [$net getName] $count
  dict set places [$net getName] [$driver getOrigin]
  set released_most [expr {max($released_most, $released)}]
}
set limit_um $::env(ECO_CLOCK_DISTANCE)
utl::report "eco_length_clock: [dict size $sinks] leaves in [dict size $trees] trees, at most $released_most\
 released sinks on a leaf"

proc distance_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}]
}

# the new registers, farthest from their leaf first
set movable {}
dict for {name flag} $new_flops {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net_name [[$clock getNet] getName]
  if {![dict exists $sinks $net_name]} continue
  lappend movable [list $name [distance_um [$inst getOrigin] [dict get $places $net_name]]]
}
set changed {}
set moved 0
set far_left 0
foreach entry [lsort -real -decreasing -index 1 $movable] {
  lassign $entry name distance
  set inst [$block findInst $name]
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  set net_name [$net getName]
  set crowded [expr {[dict get $sinks $net_name] > $released_most}]
  if {!$crowded && $distance <= $limit_um} continue
  set best ""
  set best_distance 1e9
  foreach other [dict get $trees [leaf_tree $net_name]] {
    if {$other eq $net || [dict get $sinks [$other getName]] >= $released_most} continue
    set d [distance_um [$inst getOrigin] [dict get $places [$other getName]]]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  if {$best eq "" || (!$crowded && $best_distance >= $distance)} {
    incr far_left
    continue
  }
  $clock disconnect
  $clock connect $best
  dict incr sinks $net_name -1
  dict incr sinks [$best getName]
  dict set changed $net_name 1
  dict set changed [$best getName] 1
  incr moved
  utl::report "eco_length_clock: $name from $net_name ([format %.1f $distance] um) to [$best getName]\
 ([format %.1f $best_distance] um)"
}
utl::report "eco_length_clock: $moved new registers on another leaf, [dict size $changed] leaves changed,\
 $far_left left over [format %.1f $limit_um] um for want of a nearer leaf with room"

# hold on the extracted wires, placement estimates on the changed leaves; only the new delay buffers move
remove_fillers
eco_parasitics $changed
eco_slack "leaves chosen again"
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set ::hold_target $::env(ECO_HOLD_MARGIN)
set ::hold_keep_parasitics 1
set ::hold_prefix eco_length_clock_hold
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
uplevel #0 [list source [file join $::env(FLOW_SCRIPTS) hold_fix.tcl]]
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
set buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  incr buffers
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set changed [[$iterm getNet] getName] 1 }
  }
}
eco_parasitics $changed
eco_slack "hold pass"

set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::report "eco_length_clock: $buffers delay buffers added, [dict size $changed] nets changed, wires of\
 $rerouted nets removed"

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/grt_pre.tcl
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_9_eco_length_clock_route.rpt
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# a marker report after each iteration, so that a route that does not converge can be read where it stands
detailed_route -output_drc $::env(REPORTS_DIR)/5_9_eco_length_clock_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT)
utl::report "eco_length_clock: done"
