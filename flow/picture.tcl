set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Rails and vias hide the cells at this scale.
set hidden {}
foreach control {Layers/Metal1 Layers/Via1 Layers/Via2 Layers/Via3 Layers/Via4 Layers/TopVia1 Nets/Signal Nets/Clock} {
  lappend hidden -display_option [list $control false]
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$hidden $::env(PICTURE_PNG)
