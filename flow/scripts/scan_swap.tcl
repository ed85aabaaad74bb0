set block [ord::get_db_block]
set db [ord::get_db]

proc flop_behind {iterm} {
  # the flop that drives this pin through buffers and inverters only, if any
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set iterm [$inst findITerm A]
  }
  return ""
}

# scan flops
# the reset synchronizers keep their flops, because the first two have an asynchronous reset and the third
# must follow them in scan_mode as well
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  set source [flop_behind [$inst findITerm D]]
  if {$source ne "" && [regexp {^DFFASR} [[$source getMaster] getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { utl::error FLW 910 "no scan twin for $master" }

  # swapMaster refuses masters with extra pins, so the flop is rebuilt under its own name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] reset synchronizer flops kept: [join $kept {, }]"
