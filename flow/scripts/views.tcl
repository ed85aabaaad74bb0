# with two corners loaded the fast model takes the slow corner's clock to output, so a session holds one
if {[llength $::env(CORNERS)] != 1} { utl::error FLW 950 "views: one corner a session, CORNERS is '$::env(CORNERS)'" }

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set corner $::env(CORNERS)
set views [file join $::env(RESULTS_DIR) views]
file mkdir $views

# model constraints
# write_timing_model counts an input's driving cell into every arc from it, the clock ports' too, and set_drive 0
# does not undo it. The model is therefore timed from the functional constraints without set_driving_cell, so
# its inputs are ideal and the chip's own drivers apply.
set channel [open $::env(HUALIEN_SDC)]
set removed [regsub -all -line {^set_driving_cell .*$} [read $channel] {} constraints]
close $channel
if {!$removed} { utl::error FLW 951 "views: no set_driving_cell line in $::env(HUALIEN_SDC) to leave out of the model" }
set model_sdc [file join $::env(OBJECTS_DIR) hualien_lex_model_$corner.sdc]
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel

# timing model
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hualien_lex_$corner [file join $views hualien_lex_$corner.lib]

# corner-free views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views hualien_lex.lef]
  write_verilog -remove_cells [find_physical_only_masters] [file join $views hualien_lex.v]
  file copy -force $::env(RESULTS_DIR)/6_final.spef [file join $views hualien_lex.spef]
  file copy -force $::env(RESULTS_DIR)/6_final.gds [file join $views hualien_lex.gds]
}
puts "views: $corner written"
