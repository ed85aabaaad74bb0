set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

# find the macros
set stacks {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set stacks $lane $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
set lanes [dict size $stacks]
if {$lanes < 12 || [dict size $banks] != 4} {
  utl::error FLW 900 "expected 12 to 18 lane stacks and 4 reorder banks, found $lanes and [dict size $banks]"
}

set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# the macro pins are on M4, so a macro's y stays on the M4 pitch, rounded inwards from the core edge
set pin_pitch [expr {[[[$block getTech] findLayer M4] getPitch] / double($dbu)}]
set north_edge [expr {floor($core_top / $pin_pitch) * $pin_pitch}]
set south_edge [expr {ceil($core_bottom / $pin_pitch) * $pin_pitch}]

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# reorder banks, two columns facing each other
set output_strip [expr {0.04 * $core_width}]
set crossbar_gap [expr {0.10 * $core_width}]
set bank_width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]
set east_column [expr {$core_right - $output_strip - $bank_width}]
set west_column [expr {$east_column - $crossbar_gap - $bank_width}]
put_macro [dict get $banks 0] $west_column [expr {$north_edge - $bank_height}] MY
put_macro [dict get $banks 1] $west_column $south_edge MY
put_macro [dict get $banks 2] $east_column [expr {$north_edge - $bank_height}] R0
put_macro [dict get $banks 3] $east_column $south_edge R0

# lane stacks, back to back in pairs
set west_strip [expr {0.12 * $core_width}]
set field_left [expr {$core_left + $west_strip}]
set field_right [expr {$west_column - $::env(MACRO_ROWS_HALO_X)}]
set stack_width [expr {[[[dict get $stacks 0] getMaster] getWidth] / double($dbu)}]
set stack_height [expr {[[[dict get $stacks 0] getMaster] getHeight] / double($dbu)}]
set north_lanes [expr {($lanes + 1) / 2}]
set pairs [expr {($north_lanes + 1) / 2}]
set pair_pitch [expr {($field_right - $field_left) / $pairs}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set position [expr {$lane < $north_lanes ? $lane : $lane - $north_lanes}]
  set pair_centre [expr {round(($field_left + ($position / 2 + 0.5) * $pair_pitch) / $site) * $site}]
  if {$position % 2 == 0} {
    set x [expr {$pair_centre - $stack_width}]
    set orientation R0
  } else {
    set x $pair_centre
    set orientation MY
  }
  set y [expr {$lane < $north_lanes ? $north_edge - $stack_height : $south_edge}]
  put_macro [dict get $stacks $lane] $x $y $orientation
}
