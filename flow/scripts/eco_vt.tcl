source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)

# flow constraints with scan free, so the reset bypass of shift mode is timed too
set ::clock_tree_built 1
read_sdc $::env(HUALIEN_SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed database, extracted in a session of their own
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }

# The repair only swaps cells for another threshold voltage of the same cell: clock leaf drivers for the
# clock-pin slew, then data cells for setup. The three flavours share one layout, so every pin and wire stays
# where it is and the routed database needs no new route, which would move other paths by up to 20 ps again.
proc eco_slack {label} {
  set line "eco_vt $label:"
  foreach corner {slow fast} {
    append line [format " %s setup %.1f ps hold %.1f ps," $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  utl::report [string trimright $line ,]
}

proc faster_flavour {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return "" }
  set next [dict get {R L L SL SL ""} $flavour]
  if {$next eq ""} { return "" }
  set other [[ord::get_db] findMaster $stem$next]
  if {$other eq "NULL"} { return "" }
  $inst swapMaster $other
  return $master
}

eco_slack before
set target $::env(ECO_SETUP_MARGIN)
set hold_floor [expr {min(1.0, [sta::worst_slack -corner fast -min])}]
set swaps 0

# clock leaves: a faster threshold voltage for a driver whose slowest sink is over the limit. The leaf's clock
# then comes earlier, so the swap stands only while hold at the fast corner stays above its floor.
source [file join $::env(FLOW_SCRIPTS) clock_leaf.tcl]
dict for {name old} [clock_leaf_repair 0] {
  if {[sta::worst_slack -corner fast -min] < $hold_floor} {
    utl::warn FLW 963 "eco_vt: $name back to $old, hold at the fast corner below [format %.1f $hold_floor] ps"
    replace_cell $name $old
  }
}
utl::report "eco_vt: [dict size [clock_leaf_sinks]] clock pins over $::clock_leaf_limit ps at the slow corner"

# setup: the data cells of each path under the target, from its end back to the launching register, one flavour
# faster while hold at the fast corner stays above its floor
set tried {}
for {set round 0} {$round < 12} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $target]
  if {![llength $ends]} break

  # path ends go stale at the first swap, so each path is read into instances first
  set paths {}
  foreach end $ends {
    set start [get_property $end startpoint]
    set cells {}
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { lappend cells $inst }
      if {$pin eq $start} break
    }
    lappend paths [lreverse $cells]
  }

  set before $swaps
  foreach cells $paths {
    foreach inst $cells {
      if {[dict exists $tried [$inst getName]]} continue
      dict set tried [$inst getName] 1
      set old [faster_flavour $inst]
      if {$old eq ""} continue
      if {[sta::worst_slack -corner fast -min] < $hold_floor} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        continue
      }
      incr swaps
      break
    }
  }
  utl::report "eco_vt round $round: [llength $ends] setup endpoints under $target ps, [expr {$swaps - $before}] swaps"
  if {$swaps == $before} break
}

utl::report "eco_vt: $swaps cells one flavour faster"
eco_slack after
write_db $::env(RESULTS_DIR)/5_route.odb
utl::report "eco_vt: done"
