# endpoints covered by each timing exception and case analysis of one mode, in OpenSTA:
#   COUNT_MODE=shift COUNT_CORNER=SS COUNT_NETLIST=.../6_final.v COUNT_SPEF=.../6_final.spef \
#   COUNT_OUT=exceptions_shift.tsv sta -no_splash -exit scripts/count_exceptions.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(COUNT_MODE)
set corner $::env(COUNT_CORNER)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

# libraries and layout
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $::env(COUNT_NETLIST)
link_design hualien_lex
read_spef $::env(COUNT_SPEF)

# the timer keeps its endpoint list once built, so it is taken before any case analysis can shorten it
set endpoints [sta::endpoints]

# constraints as sign-off reads them
# COUNT_FLOW reads the constraints as the flow does, without SIGNOFF_MODE
if {![info exists ::env(COUNT_FLOW)]} { set ::env(SIGNOFF_MODE) $mode }
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(COUNT_SDC)] ? $::env(COUNT_SDC) : "$root/flow/constraints/hualien_lex_$mode.sdc"}]
read_sdc $sdc

# every exception command of the mode, with the file and line it comes from
proc commands_in {text file number} {
  set found {}
  set command ""
  foreach line [split $text "\n"] {
    if {$command eq ""} { set first $number }
    incr number
    append command $line "\n"
    if {![info complete $command]} continue
    set command [string trim $command]
    set verb [regexp -inline {^\S+} $command]
    if {$verb eq "if"} {
      # only the branch that this session takes
      set branch [expr {[uplevel #0 [list expr [lindex $command 1]]] ? 2 : 4}]
      set body [lindex $command $branch]
      if {$body ne ""} {
        set offset [regexp -all "\n" [string range $command 0 [expr {[string first $body $command] - 1}]]]
        lappend found {*}[commands_in $body $file [expr {$first + $offset}]]
      }
    } elseif {[regexp {^source\s+\[file join \[file dirname \[info script\]\] (\S+)\]} $command -> name]} {
      lappend found {*}[commands_of [file join [file dirname $file] $name]]
    } elseif {$verb in {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis}} {
      lappend found [list "[file tail $file]:$first" $command]
    }
    set command ""
  }
  return $found
}

proc commands_of {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [commands_in $text $file 1]
}

proc capture {args} { return $args }

# register names with bit and cell suffixes taken off, so that a bus counts once
proc register_of {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub {\$_[A-Za-z0-9_]*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc summary {pins} {
  set groups [dict create]
  foreach pin $pins { dict incr groups [register_of $pin] }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $groups]
  set text {}
  foreach {name count} [lrange $ranked 0 15] { lappend text "$name $count" }
  if {[dict size $groups] > 8} { lappend text "... [dict size $groups] groups" }
  return [join $text "; "]
}

proc endpoints_of {role specification} {
  set ends [find_timing_paths -path_delay $role {*}$specification -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set pins [dict create]
  foreach end $ends { dict set pins [get_full_name [$end pin]] [$end pin] }
  return [dict values $pins]
}

# worst slack of every endpoint, both checks
proc slack_map {} {
  set map [dict create]
  foreach pin $::endpoints {
    dict set map [get_full_name $pin] [list $pin [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $map
}

# a fresh update can move a slack by rounding alone, so changes under 0.01 ps do not count
proc differs {before after} {
  if {[string equal -nocase $before $after]} { return 0 }
  if {[catch {expr {abs($before - $after) > 0.01}} moved]} { return 1 }
  return $moved
}

proc record {where command check pins} {
  global out pin_out mode
  puts $out "$mode\t$where\t$command\t$check\t[llength $pins]\t[summary $pins]"
  flush $out
  foreach pin $pins { puts $pin_out "$mode\t$where\t$check\t[get_full_name $pin]" }
}

set out [open $::env(COUNT_OUT) w]
set pin_out [open [file rootname $::env(COUNT_OUT)].pins w]
puts $out "mode\tline\tcommand\tcheck\tendpoints\tregisters"
set baseline ""
foreach item [commands_of $sdc] {
  lassign $item where command
  set verb [regexp -inline {^\S+} $command]
  set words [eval [regsub {^\s*\S+} $command capture]]

  if {$verb eq "set_case_analysis"} {
    # endpoints whose worst setup or hold slack changes once the case analysis is lifted
    if {$baseline eq ""} { set baseline [slack_map] }
    unset_case_analysis [lindex $words end]
    set lifted [slack_map]
    eval $command
    foreach check {max min} index {1 2} {
      set changed {}
      dict for {name entry} $lifted {
        set before [expr {[dict exists $baseline $name] ? [lindex [dict get $baseline $name] $index] : "INF"}]
        if {[differs $before [lindex $entry $index]]} { lappend changed [lindex $entry 0] }
      }
      record $where $command $check $changed
    }
    continue
  }

  set specification {}
  set checks {max min}
  foreach {flag} $words {
    if {$flag in {-setup}} { set checks {max} }
    if {$flag in {-hold}} { set checks {min} }
  }
  if {$verb eq "set_max_delay"} { set checks {max} }
  if {$verb eq "set_min_delay"} { set checks {min} }
  if {$verb eq "set_multicycle_path" && "-hold" ni $words} { set checks {max} }
  for {set i 0} {$i < [llength $words]} {incr i} {
    if {[lindex $words $i] in {-from -through -to}} {
      lappend specification [lindex $words $i] [lindex $words [incr i]]
    }
  }

  # a false path hides its own paths, so it is lifted while they are counted
  if {$verb eq "set_false_path"} {
    unset_path_exceptions {*}[expr {$checks eq "min" ? "-hold" : $checks eq "max" ? "-setup" : ""}] {*}$specification
  }
  foreach check $checks {
    set pins [endpoints_of $check $specification]
    record $where $command $check $pins
  }
  if {$verb eq "set_false_path"} { eval $command }
}
close $out
close $pin_out
