set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $kit/lef/$macro.lef
}
read_def $::env(DEF)

# The rails, the straps and the vias cover everything else, so the picture shows M2 to M4, cells and SRAMs.
set hidden {}
foreach layer {M1 M5 M6 V1 V2 V3 V4 V5 V6} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.35 {*}$hidden $::env(IMAGE)
