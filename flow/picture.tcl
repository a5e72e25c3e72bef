set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $srams/lef/$macro.lef
}
read_def $::env(DEF)

# cells and macros alone, without names, tracks, pin markers, wiring or the supply straps
save_image -width 800 \
  -display_option {Tracks/Pref false} \
  -display_option {Shape\ Types/Pins false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal3 false} \
  -display_option {Layers/Metal4 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/Via1 false} \
  -display_option {Layers/Via2 false} \
  -display_option {Layers/Via3 false} \
  -display_option {Layers/Via4 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/TopMetal1 false} \
  $::env(PNG)
