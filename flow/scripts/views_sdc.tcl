# the mode constraints source the sign-off command's helpers, so each mode is read in a session of its own and
# written out flat, with the values they computed on this database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set mode $::env(VIEW_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FLOW_SCRIPTS)] constraints hualien_lex_$mode.sdc]
read_spef $::env(RESULTS_DIR)/6_final.spef

set views [file join $::env(RESULTS_DIR) views]
file mkdir $views
write_sdc -no_timestamp [file join $views hualien_lex_$mode.sdc]
puts "views: $mode constraints written"
