# Picture of a placed or routed layout, read from its DEF
# Environment: LAYOUT_DEF, LAYOUT_PNG, FLOW_HOME; run with QT_QPA_PLATFORM=offscreen.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x256.lef
read_def $::env(LAYOUT_DEF)

set_thread_count 1

# cells by their M1 shapes, macros and pins; the grid and routing hidden
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 700 {*}$options $::env(LAYOUT_PNG)
