# Picture of a layout from its DEF
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag $::env(FLOW_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(FLOW_MACRO_LEFS)] ? $::env(FLOW_MACRO_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set pixel [expr {[info exists ::env(FLOW_PIXEL)] ? $::env(FLOW_PIXEL) : 0.1}]
save_image -resolution $pixel $::env(FLOW_IMAGE)
