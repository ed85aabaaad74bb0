source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# trial global route of a placed database, congestion kept
set stem [file rootname $::env(CHECK_ODB)]
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $::env(REPORTS_DIR) congestion_$stem.rpt]
write_guides [file join $::env(RESULTS_DIR) $stem.guides]
