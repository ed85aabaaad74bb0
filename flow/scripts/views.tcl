source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set corner $::env(CORNERS)
set views [file join $::env(RESULTS_DIR) views]
file mkdir $views

# functional constraints, scan held off
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(HUALIEN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# the model would count the input driving cell into every arc, so inputs are ideal here and the integrator's
# own drivers apply
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hualien_lex_$corner [file join $views hualien_lex_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views hualien_lex.lef]
  write_verilog [file join $views hualien_lex.v]
  file copy -force $::env(RESULTS_DIR)/6_final.spef [file join $views hualien_lex.spef]
  foreach mode {func bist shift} {
    file copy -force [file join [file dirname $::env(FLOW_SCRIPTS)] constraints hualien_lex_$mode.sdc] $views
  }
}
puts "views: $corner written"
