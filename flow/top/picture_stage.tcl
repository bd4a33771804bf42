# Picture of a top stage

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(LANE_LEF)
read_def $::env(DEF)

# Show the layers and the kinds of nets asked for, with fill hidden
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $::env(PICTURE_LAYERS)} {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
foreach kind {Signal Clock Reset Scan Power Ground} {
  if {$kind ni $::env(PICTURE_NETS)} {
    lappend options -display_option [list "Nets/$kind" false]
  }
}
lappend options -display_option {"Instances/Physical/Fill cell" false}
save_image -resolution 0.12 {*}$options $::env(IMAGE)
