read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set stem [file rootname $::env(CHECK_ODB)]
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# placement
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -resolution 0.15 -area $area [file join $::env(REPORTS_DIR) ${stem}_placement.png]

# routed signal nets
if {[string match {[56]_*} $stem] && ![string match 5_1_* $stem]} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution 0.15 -area $area [file join $::env(REPORTS_DIR) ${stem}_routing.png]
  gui::set_display_controls "Nets/*" visible false
}

# estimated congestion
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -resolution 0.15 -area $area [file join $::env(REPORTS_DIR) ${stem}_rudy.png]
exit
