set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach name {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/$name.lef
}
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_lef $::env(PART_LEF)
read_def $::env(IMAGE_DEF)

save_image -resolution 3.5 $::env(IMAGE)
