set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Rails and vias hide the cells at this scale.
set hidden {}
foreach control {Layers/Metal1 Layers/Via1 Layers/Via2 Layers/Via3 Layers/Via4 Layers/TopVia1 Nets/Signal Nets/Clock} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1600 {*}$hidden $::env(PICTURE_PNG)
