# clock leaf drive
# Sign-off holds the slew at every register clock pin to 60 ps at the typical corner (SRAM macro clock pins to
# their Liberty limits). The flow times the slow and fast corners only. On the leaves of the register tree the
# slow slew ran 1.33 times the typical one (86.1 and 64.9 ps on the worst pin of release run rel-4919ff9), so a
# leaf whose slowest flop is over ::clock_leaf_limit at the slow corner (about 53 ps typical) gets a stronger
# driver. That leaf, a BUFx12 of the low threshold voltage, carried the two clock pins of an SRAM macro (50 fF of
# its 58 fF), hung there after the tree was built. The driver first takes a faster threshold voltage of the same
# size, which keeps its layout and every wire; where the caller routes again afterwards, a larger size follows.
if {![info exists ::clock_leaf_limit]} { set ::clock_leaf_limit 70.0 }

proc ::clock_leaf_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    # SRAM macro clock pins are held to their Liberty limits, as sign-off does
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    # slew_max reads in the constraints' unit, ps, at the worst corner
    set slew [get_property $pin slew_max]
    if {$slew > $::clock_leaf_limit} { dict set sinks [get_full_name $pin] $slew }
  }
  return $sinks
}

proc ::clock_leaf_worst {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# candidates for a driver master, in order: the same size one or two threshold voltages faster, then (with
# resize) the larger clock buffers in the fastest one
proc ::clock_leaf_candidates {master allow_resize} {
  if {![regexp {^(BUF|INV)(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size flavour]} { return {} }
  set order {R L SL}
  set names {}
  foreach next [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    lappend names ${kind}${size}_ASAP7_75t_$next
  }
  if {$allow_resize && $kind eq "BUF"} {
    set sizes {x4 x8 x12 x16f x24}
    foreach bigger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
      lappend names BUF${bigger}_ASAP7_75t_SL
    }
  }
  set masters {}
  foreach name $names {
    if {[[ord::get_db] findMaster $name] ne "NULL"} { lappend masters $name }
  }
  return $masters
}

# returns the instances whose master changed, as a dict of name to the old master's name
proc ::clock_leaf_repair {allow_resize} {
  set block [ord::get_db_block]
  set sinks [clock_leaf_sinks]
  set drivers {}
  dict for {name slew} $sinks {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] $net }
    }
  }
  set changed {}
  set left 0
  dict for {name net} $drivers {
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    set before [clock_leaf_worst $net]
    set after $before
    foreach master [clock_leaf_candidates $old $allow_resize] {
      # through the resizer, which the ECO's repairs use next (an odb swap of a larger size crashed its
      # repair_design)
      replace_cell $name $master
      set after [clock_leaf_worst $net]
      if {$after <= $::clock_leaf_limit} break
    }
    if {[[$inst getMaster] getName] ne $old} { dict set changed $name $old }
    if {$after > $::clock_leaf_limit} { incr left }
    utl::report [format "clock leaf: %s %s to %s, slowest sink %.1f to %.1f ps" $name $old \
      [[$inst getMaster] getName] $before $after]
  }
  utl::report "clock leaf: [dict size $sinks] clock pins over $::clock_leaf_limit ps at the slow corner on\
 [dict size $drivers] leaves, [dict size $changed] drivers changed, $left leaves still over"
  return $changed
}
