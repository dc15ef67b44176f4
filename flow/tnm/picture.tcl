set platform $::env(PLATFORM_COPY)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(LAYOUT_DEF)

# Rails and lower layers hide the cells, so only the M6 and M7 straps are drawn.
set options {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 V6} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 1400 {*}$options $::env(LAYOUT_IMAGE)
