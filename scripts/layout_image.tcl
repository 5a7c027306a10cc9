# openroad -exit scripts/layout_image.tcl, with DEF and IMAGE in the environment
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $kit/lef/$macro.lef
}
read_def $::env(DEF)
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M4 M5 M6} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.15 $::env(IMAGE)
