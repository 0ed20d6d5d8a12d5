foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {$width / 1600.0}]

# select and the display controls only work while the gui runs, so the picture is drawn inside a gui
# that is not shown
gui::show {
  # clock wiring and outlines only
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Blockages/*" visible false

  # leaves in blue, the trunk's wide wires in yellow
  gui::set_display_controls "Layers/*" color "#4080c0"
  select -type Net -name clk
  select -type Net -filter {Non-default rule=CLOCK_TRUNK}

  save_image -resolution $resolution $::env(IMAGE)
} false
