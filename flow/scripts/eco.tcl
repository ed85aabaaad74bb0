source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set pass $::env(ECO_PASS)

# constraints of the pass
set ::clock_tree_built 1
if {$pass eq "shift"} {
  # shift as sign-off times it, with scan_en a tester input, which the flow's own constraints leave untimed
  set ::env(SIGNOFF_MODE) shift
  read_sdc [file join [file dirname $::env(FLOW_SCRIPTS)] constraints hualien_lex_shift.sdc]
} else {
  # flow constraints with scan free, so the reset bypass of shift mode is timed too
  read_sdc $::env(HUALIEN_SDC)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# parasitics of the routed database, extracted in a session of their own
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }

proc eco_slack {label} {
  set line "eco $label:"
  foreach corner {slow fast} {
    append line [format " %s setup %.1f ps hold %.1f ps," $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  utl::report [string trimright $line ,]
}
eco_slack "$pass before"

proc lock_unchanged {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set changed_file [file join $::env(RESULTS_DIR) 5_4_eco_shift.changed]

if {$pass eq "shift"} {
  # scan enable
  # the flow never times scan_en, so its port net reaches the register file's clk_fab scan flops near the pin
  # ahead of their clock. Its setup in shift has nanoseconds to spare, so delay buffers go in at the port, ahead
  # of the whole tree. In the other modes scan_en is constant.
  proc scan_en_worst {type corner} {
    set worst ""
    foreach end [find_timing_paths -path_delay $type -corner $corner -from [get_ports scan_en] \
        -group_path_count 100000 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
  }
  set cell BUFx4_ASAP7_75t_R
  set target 20.0
  set step_fast 10.0
  set step_slow 40.0
  set count 0
  set port [$block findBTerm scan_en]
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {[[$block getCoreArea] yMin] + 2000}]]]
  for {set round 1} {$round <= 3} {incr round} {
    set hold [scan_en_worst min fast]
    set setup [scan_en_worst max slow]
    if {$hold eq "" || $hold >= $target} break
    set needed [expr {int(ceil(($target - $hold) / $step_fast))}]
    set allowed [expr {max(0, int(floor(($setup - 200.0) / $step_slow)))}]
    utl::report [format "eco shift round %d: scan_en hold %.1f ps, setup %.1f ps, %d delay buffers" \
      $round $hold $setup [expr {min($needed, $allowed)}]]
    if {$needed > $allowed} {
      utl::warn FLW 960 "eco shift: scan_en setup allows $allowed delay buffers of $needed"
      set needed $allowed
    }
    if {!$needed} break
    if {!$count} { remove_fillers }
    for {set i 0} {$i < $needed} {incr i} {
      incr count
      set loads [get_pins -of_objects [get_nets [[$port getNet] getName]] -filter "direction == input"]
      insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name eco_scan_en_$count -net_name eco_scan_en_${count}_net
    }
  }

  # clock leaves, in this session too: the functional pass's repairs crashed in a session where a clock driver
  # had just taken a larger size, and read the new size without trouble from a database written after it. The
  # wires of the resized drivers' nets go with them, since the functional pass routes everything again.
  source [file join $::env(FLOW_SCRIPTS) clock_leaf.tcl]
  if {[dict size [clock_leaf_sinks]]} {
    if {!$count} { remove_fillers }
    dict for {name old} [clock_leaf_repair 1] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
      incr count
    }
  }

  if {$count} {
    set locked [lock_unchanged $before]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    eco_slack "shift repaired"
  }

  foreach end [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
    utl::report [format "eco shift: hold %.1f ps at %s" [sta::time_sta_ui [$end slack]] \
      [get_full_name [[$end path] pin]]]
  }
  set channel [open $changed_file w]
  puts $channel $count
  close $channel
  write_db $::env(ECO_OUTPUT)
  utl::report "eco: done"
  exit
}

# functional repair
# the timing here equals sign-off's (same extraction, one SPEF a corner), so without a new route the stage acts
# on real misses only. When the shift pass added cells, everything is routed again and the margins below cover
# what the new route moves.
set reroute [expr {[file exists $changed_file] && [string trim [read [open $changed_file]]] > 0}]
set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0]]
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0]]
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
source [file join $::env(FLOW_SCRIPTS) clock_leaf.tcl]
# clock leaves are repaired in the first pass, whose new sizes count as cells changed
set clock_misses [dict size [clock_leaf_sinks]]
utl::report "eco: $setup_misses setup endpoints and $hold_misses hold endpoints below 0 ps, $electrical_misses slew\
 and capacitance misses, $clock_misses clock pins over $::clock_leaf_limit ps, new route\
 [expr {$reroute ? {already needed} : {not yet needed}}]"

if {$setup_misses || $hold_misses || $electrical_misses || $clock_misses || $reroute} {
  remove_fillers
  # An incremental route of the touched nets stopped on pins of untouched nets without an access point
  # (DRT-1231), so every signal net is routed again from new guides, as in the flow's own route stage. The wires
  # go before any edit: a clock driver that took a larger size under its old wire crashed repair_timing.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_gate_cloning

  # unchanged cells are locked while the new and resized ones are legalized
  set locked [lock_unchanged $before]

  # the flow's own hold pass, on these parasitics, with the ECO's margin and the extra margin at SRAM macro
  # inputs that covers the new route below
  set ::hold_target $::env(ECO_HOLD_MARGIN)
  set ::hold_keep_parasitics 1
  set ::hold_prefix eco_hold
  source [file join $::env(FLOW_SCRIPTS) hold_fix.tcl]
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  eco_slack repaired

  source $::env(PLATFORM_DIR)/fastroute.tcl
  source $::env(FLOW_SCRIPTS)/grt_pre.tcl
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  global_route -congestion_iterations 30 -verbose

  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
}

write_db $::env(RESULTS_DIR)/5_route.odb
utl::report "eco: done"
