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

proc eco_slack {label} {
  set line "$::eco_script $label:"
  foreach corner {slow fast} {
    append line [format " %s setup %.1f ps hold %.1f ps," $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  utl::report [string trimright $line ,]
}

proc eco_misses {label} {
  set setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  set hold [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  utl::report "$::eco_script $label: $setup setup and $hold hold endpoints below 0 ps,\
 [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}

# a copy of the given parasitics without the named nets, which then take placement estimates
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
  if {$kept < 1000} { utl::error FLW 961 "$::eco_script: only $kept nets kept from $from" }
  return $kept
}

# Clock leaves of the new registers. The patch hangs each new register on the leaf of the released register
# nearest to it in name, and the placement then moves it towards its fan-in. In run eco-length-7 that left 35 new
# registers on one leaf of 14 released sinks, up to 160 um from its driver, with 299 ps of clock slew and hold
# misses of up to -46.7 ps there. A new register farther than limit_um from its leaf driver, or on a leaf with
# more sinks than any leaf of the released tree has, moves to the nearest leaf of the same tree with room. Leaves
# of one tree share the root through buffers only, so the register keeps its clock. Returns the changed leaves.
proc leaf_tree {name} {
  if {[regexp {^clknet_leaf_\d+_(.+)$} $name -> tree]} { return "leaf:$tree" }
  if {[regexp {^clknet_\d+_\d+__leaf_(.+)$} $name -> tree]} { return "gated:$tree" }
  return ""
}

proc distance_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}]
}

proc choose_leaves {new_flops limit_um} {
  set block [ord::get_db_block]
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
  utl::report "$::eco_script: [dict size $sinks] leaves in [dict size $trees] trees, at most $released_most\
 released sinks on a leaf"

  # farthest first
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
  }
  utl::report "$::eco_script: $moved new registers on another leaf, [dict size $changed] leaves changed,\
 $far_left left over [format %.1f $limit_um] um for want of a nearer leaf with room"
  return $changed
}

# detailed route of every net without wires, then fill
proc eco_detailed_route {drc_report} {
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
  detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
}
