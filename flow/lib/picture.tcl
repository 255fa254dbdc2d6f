set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir $::env(BUILD_DIR)
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {$::env(BLOCK) eq "enc_top"} {
  read_lef $build_dir/../enc_part/abstract/enc_part.lef
}
read_def $build_dir/$::env(STAGE).def
save_image -width 1600 $build_dir/$::env(STAGE).png
