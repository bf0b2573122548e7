# Picture of the routed top, with the supply grid and the signal wires left
# out so that the lanes, SRAMs, cells and the clock trunk in the channel show
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag $::env(FLOW_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The display controls apply only through save_image outside the GUI.
set hidden {Nets/Power Nets/Ground Nets/Signal Layers/M8 Layers/M9 Layers/V7 Layers/V8 {Shape Types/Pins}}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(FLOW_PIXEL) {*}$options $::env(FLOW_IMAGE)
