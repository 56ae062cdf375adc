set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
}
read_def $::env(IMAGE_DEF)

# cells, SRAMs and the straps; the rails would hide the cells
save_image -width 800 -display_option {Layers/Metal1 false} -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} -display_option {Layers/Metal4 false} \
    -display_option {Layers/Via1 false} -display_option {Layers/Via2 false} \
    -display_option {Layers/Via3 false} -display_option {Layers/Via4 false} $::env(IMAGE)
