source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)

# flow constraints with scan free, so the reset bypass of shift mode is timed too
set ::clock_tree_built 1
read_sdc $::env(HUALIEN_SDC)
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
eco_slack before

# the timing here equals sign-off's (same extraction, one SPEF a corner), so the stage acts on real misses only;
# its repair then aims at the margins below
set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0]]
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0]]
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::report "eco: $setup_misses setup endpoints and $hold_misses hold endpoints below 0 ps, $electrical_misses slew\
 and capacitance misses"

if {$setup_misses || $hold_misses || $electrical_misses} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_gate_cloning

  # unchanged cells are locked while the new and resized ones are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }

  # the flow's own hold pass, on these parasitics, with the ECO's margin and the extra margin at SRAM macro
  # inputs that covers the new route below
  set ::hold_target $::env(ECO_HOLD_MARGIN)
  set ::hold_keep_parasitics 1
  set ::hold_prefix eco_hold
  source [file join $::env(FLOW_SCRIPTS) hold_fix.tcl]
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  eco_slack repaired

  # An incremental route of the touched nets stopped on pins of untouched nets without an access point
  # (DRT-1231), so every signal net is routed again from new guides, as in the flow's own route stage.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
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
