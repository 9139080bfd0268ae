# Picture of the slice for the README, drawn by OpenROAD from a DEF
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeregfile_32x46.lef
read_lef views/thermal_sensor.lef
read_def $::env(PLACED_DEF)

# Cells and macros, and on a routed design the signal layers: the grid on
# M8 and M9 would hide the rest.
gui::set_display_controls "Layers/*" visible false
if {[info exists ::env(SHOW_ROUTING)]} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins/*" visible true
save_image -resolution 0.3 $::env(PICTURE)
