set platform $::env(PLATFORM_COPY)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(LAYOUT_DEF)

# The supply nets hide the cells, so only the straps of M7 stay in the picture.
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.12 {*}$options $::env(LAYOUT_IMAGE)
