source $::env(EXCERPT_SETTINGS)

proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::signoff(spef)] 1]
  read_spef $::signoff(spef)
  sta::set_path_divider /
}

# design as the sign-off session read it
suppress_message STA 1212
foreach library $::signoff(libs) {
  read_liberty $library
}
read_db $::signoff(odb)
read_parasitics

# mode constraints, sourced from the checkout root
source $::signoff(helper)
set ::clock_tree_built 1
foreach {name value} $::signoff(vars) {
  set ::$name $value
  set ::env($name) $value
}
set excerpt_dir [pwd]
cd $::signoff(root)
foreach file $::signoff(sdc) {
  source $file
}
cd $excerpt_dir
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the sdc asked for clock arrivals, after which the timer keeps its reduced nets and ignores the sdc's
# set_load until the parasitics are read again, as the sign-off does
read_parasitics

set_cmd_units -time ps -capacitance fF
set report [open $::env(EXCERPT_REPORT) w]
foreach side {max min} {
  puts $report [format "worst %s %.3f" $side [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}

# port budget paths
set west_inputs {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]}
set east_outputs {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}
foreach {label direction patterns} [list west_in -from $west_inputs s_axis_tready -to s_axis_tready \
                                         east_out -to $east_outputs m_axis_tready -from m_axis_tready] {
  # an empty -from or -to would report every path in the design
  foreach pattern $patterns {
    if {![llength [get_ports -quiet $pattern]]} {
      error "no port matches $pattern"
    }
  }

  foreach side {max min} {
    # an error inside the redirect would swallow every later line of the log, so it is raised after the redirect
    sta::redirect_string_begin
    set failed [catch {
      report_checks -path_delay $side $direction [get_ports $patterns] -group_path_count 1 -sort_by_slack \
        -fields {slew cap} -digits 1
    } message]
    set text [sta::redirect_string_end]
    if {$failed} {
      error $message
    }
    puts $report "section $label $side"
    puts $report $text
  }
}
puts $report "end"
close $report
