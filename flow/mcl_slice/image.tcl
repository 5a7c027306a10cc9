set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $kit/lef/$macro.lef
}
read_def $::env(DEF)

# SPARE GROUPS
# A batch session cannot highlight cells, so each group gets a frame 2 um out on M7, which the slice does not
# use. The frames live in this session only.
set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set groups $group $edges
}
set frame_layer [[ord::get_db_tech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {2 * $dbu}]
set width [expr {round(1.1 * $dbu)}]
dict for {group edges} $groups {
  lassign $edges x0 y0 x1 y1
  set x0 [expr {$x0 - $gap}]
  set y0 [expr {$y0 - $gap}]
  set x1 [expr {$x1 + $gap}]
  set y1 [expr {$y1 + $gap}]
  odb::dbObstruction_create $block $frame_layer $x0 $y0 $x1 [expr {$y0 + $width}]
  odb::dbObstruction_create $block $frame_layer $x0 [expr {$y1 - $width}] $x1 $y1
  odb::dbObstruction_create $block $frame_layer $x0 $y0 [expr {$x0 + $width}] $y1
  odb::dbObstruction_create $block $frame_layer [expr {$x1 - $width}] $y0 $x1 $y1
}
puts "image: [dict size $groups] spare groups framed"

# The rails, the straps and the vias cover everything else, so the picture shows M2 to M4, cells and SRAMs.
set hidden {}
foreach layer {M1 M5 M6 V1 V2 V3 V4 V5 V6} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.35 {*}$hidden $::env(IMAGE)
