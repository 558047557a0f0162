# Picture of a laid-out level, from its DEF
foreach lef $::env(LRE_LEFS) {
  read_lef $lef
}
read_def $::env(LRE_DEF)

# Cells and blocks by their outlines and names, without wires
proc draw {} {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $::env(LRE_PICTURE)
}

# The picture is drawn once the viewer has opened, which then closes
gui::show draw false
