# Layout picture of a placed or routed database

proc save_view {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  # Wires are hidden unless SHOW_ROUTING is 1, for a routed database
  set routing [expr {[info exists ::env(SHOW_ROUTING)] && $::env(SHOW_ROUTING)}]
  gui::set_display_controls "Shape Types/Routing/*" visible $routing
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  # Show placement density in 5 um bins where HEATMAP is 1
  if {[info exists ::env(HEATMAP)] && $::env(HEATMAP)} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 5
    gui::set_heatmap Placement GridY 5
    gui::set_heatmap Placement rebuild
  }
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 1500}]
  save_image -resolution [expr {$width / double($pixels)}] $::env(PNG)
}

read_db $::env(ODB)
gui::show save_view false
puts "save_layout: $::env(PNG)"
