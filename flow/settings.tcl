set design oxheart_rpe
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
set macro_name fakeregfile_64x64
set macro_lef $platform_dir/lef/$macro_name.lef
set macro_lib $platform_dir/lib/NLDM/$macro_name.lib
set cell_libs [list \
  $platform_dir/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $platform_dir/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set flop_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set sdc_func flow/constraints/oxheart_rpe_func.sdc
set sdc_shift flow/constraints/oxheart_rpe_shift.sdc

# synthesis
set synth_period 888.889
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898

# floorplan
# outline stated at RTL freeze (60f7958), sized then for 46% utilization at an aspect of 1.1
set die_width 156.978
set die_height 143.100
set utilization 0.46
set placed_growth 1.02
set core_margin 2.16
set site asap7sc7p5t
set row_height 0.27
set macro_halo 2.0
set macro_gap 1.08
set channel_density 0.46
set channel_max_density 60
set map_offset 20.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layers_horizontal_edge {M5 M7}
set pin_layers_vertical_edge {M4 M6}
set pin_layer_over_macros M6
set pin_corner_keepout 3.0

# power grid
set rail_width 0.018
set top_strap_pitch 5.4
set bump_lattice 20.0
set bump_pad 16.0

# placement
set place_density 0.62
set bus_spine_width 25.0
set bus_stage_offset 47.0
set bus_stage_height 40.0
set scan_enable_port scan_en
# scan chains by domain, in port order: scan_in[0..25] clk_core, [26..27] clk_rx_e, [28..29] clk_rx_w,
# [30..31] clk_cfg; the constraints time each chain's ports on its own clock
set scan_chains {clk_core 26 clk_rx_e 2 clk_rx_w 2 clk_cfg 2}

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
