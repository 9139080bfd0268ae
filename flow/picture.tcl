# Picture of the placed slice for the README, drawn by OpenROAD from the DEF
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeregfile_32x46.lef
read_lef views/thermal_sensor.lef
read_def $::env(PLACED_DEF)

# Cells and macros only: the grid would hide the floorplan.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins/*" visible true
save_image -resolution 0.3 $::env(PICTURE)
