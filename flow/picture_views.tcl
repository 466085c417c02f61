# Views of the placed design, drawn by the GUI for flow/picture.tcl
set stem $::env(MRE_PICTURE_STEM)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set pixels [expr { [info exists ::env(MRE_PICTURE_PIXELS)] ? $::env(MRE_PICTURE_PIXELS) : 1200 }]
set resolution [expr { $height / double($pixels) }]

# Placement: cells, macros and pins without wiring
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $resolution ${stem}_placement.png

# Estimated congestion from the placement alone
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -resolution $resolution ${stem}_rudy.png
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

# Routing congestion, where a trial route ran
if { [info exists ::env(MRE_GLOBAL_ROUTE)] && $::env(MRE_GLOBAL_ROUTE) } {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution $resolution ${stem}_congestion.png
}

# Signal and clock wiring, where the DEF is routed
if { [info exists ::env(MRE_PICTURE_ROUTED)] && $::env(MRE_PICTURE_ROUTED) } {
  foreach kind { Signal Clock } { gui::set_display_controls "Nets/$kind" visible true }
  gui::set_display_controls "Shape Types/Routing/*" visible true
  save_image -resolution $resolution ${stem}_routing.png
}
