# hold left by repair_timing
# repair_timing backs out any hold buffer that lowers the worst setup slack while setup still fails somewhere, so
# with one failing port path it stalls at the macro inputs (50 ps of hold) and the chain heads behind scan_in. The
# misses left get a chain of delay buffers right in front of the endpoint pin, within that pin's own setup slack.
set ::hold_cell BUFx2_ASAP7_75t_R
set ::hold_step_fast 11.0
set ::hold_step_slow 50.0
# the target sits 2 ps above the flow's hold margin, so that this pass ends where repair_timing aims. The ECO
# stage sets its own target and keeps its extracted parasitics (::hold_keep_parasitics) before it sources this.
if {![info exists ::hold_target]} { set ::hold_target [expr {$::env(HOLD_SLACK_MARGIN) + 2.0}] }
# SRAM macro inputs get more. Each needs 50 ps of library hold, and its clock pin hangs on a loaded leaf up to
# 45 ps after the BIST collar flops that drive it, so these short paths carry buffers whose wires the route
# decides. In the release run rel-b230881 the route took up to 8 ps at these pins from the placement estimate
# (hold -3.3 ps at FF against a 5 ps target), and a second route in its ECO moved them by up to 13 ps (+6.0 ps
# on the extracted wires before it, -7.1 ps after it).
set ::hold_macro_extra 15.0
set ::hold_setup_reserve 30.0
set ::hold_buffers 0
if {![info exists ::hold_prefix]} { set ::hold_prefix hold_fix }

proc ::hold_target_of {pin} {
  set target $::hold_target
  if {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
    set target [expr {$target + $::hold_macro_extra}]
  }
  return $target
}

proc ::hold_misses {corner} {
  set misses {}
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$::hold_target + $::hold_macro_extra}]] {
    set pin [[$end path] pin]
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack < [hold_target_of $pin]} { dict set misses $pin $slack }
  }
  return $misses
}

proc ::setup_slacks {pins} {
  set slacks {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$::hold_setup_reserve + 8 * $::hold_step_slow}]] {
    set pin [[$end path] pin]
    if {[dict exists $pins $pin]} { dict set slacks $pin [sta::time_sta_ui [$end slack]] }
  }
  return $slacks
}

for {set round 1} {$round <= 3} {incr round} {
  if {![info exists ::hold_keep_parasitics]} { estimate_parasitics -placement }
  set misses [hold_misses fast]
  dict for {pin slack} [hold_misses slow] {
    if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} { dict set misses $pin $slack }
  }
  if {![dict size $misses]} break
  set setup [setup_slacks $misses]

  set inserted 0
  set short 0
  dict for {pin slack} $misses {
    set count [expr {int(ceil(([hold_target_of $pin] - $slack) / $::hold_step_fast))}]
    set room [expr {[dict exists $setup $pin] ? [dict get $setup $pin] - $::hold_setup_reserve : 1e9}]
    set allowed [expr {max(0, int(floor($room / $::hold_step_slow)))}]
    if {$count > $allowed} {
      incr short
      set count $allowed
    }
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
      utl::warn FLW 930 "hold endpoint [get_full_name $pin] is no cell pin, left alone"
      continue
    }
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    for {set i 0} {$i < $count} {incr i} {
      # insert_buffer crashes when it has to make up the names itself
      incr ::hold_buffers
      insert_buffer -buffer_cell $::hold_cell -load_pins $pin -location $location \
        -buffer_name ${::hold_prefix}_$::hold_buffers -net_name ${::hold_prefix}_${::hold_buffers}_net
      incr inserted
    }
  }
  utl::report "hold round $round: [dict size $misses] endpoints below $::hold_target ps (macro inputs\
 [expr {$::hold_target + $::hold_macro_extra}] ps), $inserted delay buffers, $short short of setup room"
  if {!$inserted} break
  detailed_placement
}
