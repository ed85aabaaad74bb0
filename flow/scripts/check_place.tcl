source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set failures {}

# sdc names
# every pattern in a get_ command must match on its own, so the commands are wrapped while the SDC is read
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set patterns [lindex $args end]
    set flags [lrange $args 0 end-1]
    if {[llength $args] && ![string match -* $patterns] && "-of_objects" ni $flags} {
      foreach pattern $patterns {
        if {![llength [::checked_COMMAND -quiet {*}$flags $pattern]]} { lappend ::unmatched "COMMAND $pattern" }
      }
    }
    return [::checked_COMMAND {*}$args]
  }]
}

# an unstitched design leaves scan endpoints open, so the timing checks start after global placement
if {$::env(CHECK_MODE) ne "layout"} {
  set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
  read_sdc $::env(CHECK_SDC)
  foreach miss $::unmatched { lappend failures "$::env(CHECK_MODE) sdc: $miss matches nothing" }

  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, although the gate is then open. In shift
  # the enable is therefore held on the scan flops alone and timed as a pin at the clock gates.
  if {$::env(CHECK_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock clk_core [get_ports scan_en]
    set enables {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} { lappend enables "[$inst getName]/SE" }
    }
    set_case_analysis 1 [::checked_get_pins $enables]
  }

  # unconstrained endpoints and other setup faults
  set setup_report [file join $::env(REPORTS_DIR) check_setup_$::env(CHECK_MODE).txt]
  check_setup -verbose > $setup_report
  set channel [open $setup_report]
  set setup_text [string trim [read $channel]]
  close $channel
  if {$setup_text ne ""} {
    lappend failures "$::env(CHECK_MODE) check_setup: [lindex [split $setup_text \n] 0] (see $setup_report)"
  }
}

# macro legality
if {$::env(CHECK_MODE) in {func layout}} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name leaves the core"
    }
    if {[$box xMin] % [[$block getTech] getManufacturingGrid] || [$box yMin] % [[$block getTech] getManufacturingGrid]} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps [$other getName]"
      }
    }
  }

  # supply pins
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  # the grid check needs cells in legal rows, so before detailed placement it runs on the floorplan alone,
  # where the tie cells that the floorplan step drops beside macro pins are not yet legal and are set aside
  if {$::env(CHECK_MODE) eq "layout"} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus UNPLACED }
    }
  }
  foreach net [expr {$::env(CHECK_MODE) eq "layout" || $::env(CHECK_GRID) ? {VDD VSS} : {}}] {
    if {[catch {check_power_grid -net $net -error_file [file join $::env(REPORTS_DIR) check_grid_$net.rpt]} message]} {
      lappend failures "power grid $net: $message"
    }
  }
}

foreach failure $failures { puts "check_place: FAIL $failure" }
if {[llength $failures]} {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: pass ($::env(CHECK_MODE))"
