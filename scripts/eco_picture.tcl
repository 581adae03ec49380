set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# NEW CELLS AND THEIR NETS
# Cells are drawn without wires, and the nets that were routed again are highlighted, those that
# the router moved to make way in a colour of their own. The highlight of the new cells does not
# show at this scale.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach cell $::env(PICTURE_CELLS) {
  select -type Inst -name $cell -highlight 0
}
foreach net $::env(PICTURE_NETS) {
  select -type Net -name $net -highlight 5
}
foreach net $::env(PICTURE_MOVED) {
  select -type Net -name $net -highlight 3
}
save_image -area $::env(PICTURE_AREA) -resolution 0.015 $::env(PICTURE_PNG)
