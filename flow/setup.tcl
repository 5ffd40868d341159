set build $::env(FPN_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
file mkdir $build/reports

# liberty, slow and fast
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# Global routing from its own stage on keeps less Metal2 reserve than placement assumed; the
# global route stage gives the reason.
set route_metal2_adjustment 0.5

proc read_stage {odb} {
  read_db $odb
  read_sdc $::build/1_synth.sdc
  source $::platform_dir/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

  # TopMetal2 belongs to the chip
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

  # metal2 crowding slows detailed routing most
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
}
