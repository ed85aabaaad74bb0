source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
if {[string match {[456]_*} $::env(CHECK_ODB)]} { set ::clock_tree_built 1 }
read_sdc $::env(CHECK_SDC)
if {[string match {[56]_*} $::env(CHECK_ODB)] && ![string match 5_1_* $::env(CHECK_ODB)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [file join $::env(REPORTS_DIR) timing_$::env(CHECK_MODE)_[file rootname $::env(CHECK_ODB)].txt]
set channel [open $report w]
foreach corner {slow fast} {
  puts $channel [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $::env(CHECK_MODE) $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $channel
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
puts "report_modes: [file tail $report]"
