# Picture of a laid-out level, from its DEF: the blocks by name, and the registers
# of each unit in a color of their own
foreach lef $::env(LRE_LEFS) {
  read_lef $lef
}
read_def $::env(LRE_DEF)

proc draw {} {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Synthesis names the registers by their unit, so they show where each unit lies
  set group 0
  foreach unit $::env(LRE_UNITS) {
    select -type Inst -name "$unit.*" -highlight $group
    incr group
  }
  gui::clear_selections

  # Spare cells in the selection color
  select -type Inst -name "spare_*"
  save_image -width 800 $::env(LRE_PICTURE)
}

# The picture is drawn once the viewer has opened, which then closes
gui::show draw false
