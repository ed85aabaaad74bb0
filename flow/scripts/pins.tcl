set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set corner_keepout 4.0

proc bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {[string match "$name\\\[*\\\]" $bit] && [regexp {\[(\d+)\]$} $bit -> index]} {
      lappend found [list $index $bit]
    }
  }
  if {![llength $found]} { utl::error FLW 901 "no port bits match $name" }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc put_pins {names layer edge edge_coordinate positions} {
  set length 0.2
  set width 0.024
  foreach name $names position $positions {
    if {$edge eq "south"} {
      set location [list $position $edge_coordinate]
      set size [list $width $length]
    } else {
      set location [list $edge_coordinate $position]
      set size [list $length $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc spread {count from to} {
  if {$count == 1} { return [list [expr {($from + $to) / 2.0}]] }
  set step [expr {($to - $from) / double($count - 1)}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} { lappend positions [expr {$from + $i * $step}] }
  return $positions
}

# west edge, stream in
set west {s_axis_tvalid s_axis_tready s_axis_tlast}
lappend west {*}[bits s_axis_tuser]
set keep [bits s_axis_tkeep]
set data [bits s_axis_tdata]
for {set byte 0} {$byte < [llength $keep]} {incr byte} {
  lappend west [lindex $keep $byte] {*}[lrange $data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}
put_pins $west M4 west $die_left [spread [llength $west] [expr {$die_top - $corner_keepout}] [expr {$die_bottom + $corner_keepout}]]

# east edge, tokens in tape order
set east {m_axis_tvalid m_axis_tready m_axis_tlast}
lappend east {*}[bits m_axis_tuser]
set keep [bits m_axis_tkeep]
set data [bits m_axis_tdata]
for {set token 0} {$token < [llength $data] / 64} {incr token} {
  lappend east {*}[lrange $keep [expr {8 * $token}] [expr {8 * $token + 7}]]
  lappend east {*}[lrange $data [expr {64 * $token}] [expr {64 * $token + 63}]]
}
put_pins $east M4 east $die_right [spread [llength $east] [expr {$die_top - $corner_keepout}] [expr {$die_bottom + $corner_keepout}]]

# south edge slots clear of macros
set slot_pitch 0.192
set macro_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) > $die_bottom + 10.0} continue
  lappend macro_spans [list [expr {[$box xMin] / double($dbu) - 2.0}] [expr {[$box xMax] / double($dbu) + 2.0}]]
}
set slots {}
for {set x [expr {$die_left + $corner_keepout}]} {$x < $die_right - $corner_keepout} {set x [expr {$x + $slot_pitch}]} {
  set free 1
  foreach span $macro_spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set free 0; break }
  }
  if {$free} { lappend slots $x }
}

# south centre: fabric bus, clocks, resets and bist
set centre {}
foreach name {ahb_hsel ahb_hwrite ahb_hmastlock ahb_hready ahb_hreadyout ahb_hresp} { lappend centre $name }
foreach bus {ahb_htrans ahb_hsize ahb_hburst ahb_hprot ahb_haddr ahb_hwdata ahb_hrdata} { lappend centre {*}[bits $bus] }
set half [expr {[llength $centre] / 2}]
set centre [concat [lrange $centre 0 [expr {$half - 1}]] {rst_fab_n clk_fab clk_core rst_core_n bist_start bist_done bist_fail scan_mode scan_en} \
  [lrange $centre $half end]]
set middle [expr {($die_left + $die_right) / 2.0}]
set nearest 0
foreach x $slots {
  if {abs($x - $middle) < abs([lindex $slots $nearest] - $middle)} { set nearest [lsearch -exact $slots $x] }
}
set first [expr {$nearest - [llength $centre] / 2}]
set taken [lrange $slots $first [expr {$first + [llength $centre] - 1}]]
put_pins $centre M5 south $die_bottom $taken
set slots [concat [lrange $slots 0 [expr {$first - 1}]] [lrange $slots [expr {$first + [llength $centre]}] end]]

# scan pins spread west to east
set scan_inputs [bits scan_in]
set scan_outputs [bits scan_out]
set chains [llength $scan_inputs]
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {$die_left + ($chain + 0.5) * ($die_right - $die_left) / $chains}]
  set best 0
  for {set i 0} {$i < [llength $slots] - 1} {incr i} {
    if {abs([lindex $slots $i] - $target) < abs([lindex $slots $best] - $target)} { set best $i }
  }
  put_pins [list [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]] M5 south $die_bottom [lrange $slots $best [expr {$best + 1}]]
  set slots [lreplace $slots $best [expr {$best + 1}]]
}
