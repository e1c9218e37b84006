# Kutchel-TC layout settings

# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2
# Take the technology and cell LEF from the flow's platform, which sign-off reads: the kit's names its
# top via rules differently, and a DEF written with those can't be read there.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_lef $kit/libs.ref/sg13g2_sram/lef/$sram_master.lef
set slow_libs [list \
  $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/libs.ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set typical_libs [list \
  $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/libs.ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set layer_rc $platform/setRC.tcl
set site CoreSite
set top kutchel_tc

# run
set threads 4
set build $::env(FLOW_BUILD)
set netlist $::env(FLOW_NETLIST)
set func_sdc $::env(FLOW_SDC)

# routing: signals up to TopMetal1, capacity cut most on the crowded low layers
set signal_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# outline: the die frozen at RTL freeze (Kutchel-TC plan, RTL freeze) is held; target_utilization and
# aspect_ratio size the core only where die_width is empty, and a netlist that would start above
# max_start_utilization in the held core stops the floorplan
set target_utilization 0.55
set aspect_ratio 1.6
set die_width 3696.96
set die_height 2336.04
set max_start_utilization 0.58
set die_margin 30.24
set south_band 400.0
set band_units {tap {^g_tap\[(\d+)\]} transmit {^g_tx\[(\d+)\]}}
set band_density 0.7
set channel_min 80.0
set back_gap 3.78
set middle_min 1000.0

# keep-outs
set sram_halo 10.0
set mouth_depth 40.0
set mouth_reach 30.0

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set port_pin_share 0.8
set north_pin_pitch 6.72

# power grid
set ring_width 8.0
set ring_spacing 5.0
set ring_offset 4.0
set rail_width 0.44
set m5_width 4.0
set m5_pitch 25.2
set m5_offset 8.0
set tm1_width 3.0
set tm1_pitch 50.4
set tm1_offset 10.0
set edge_spacing 2.0
set tm2_width 8.0
set tm2_pitch 100.8
set tm2_offset 30.0
set power_estimate 0.25

# scan
set scan_chains 16
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_lanes 5

# spare cells: a group within about 250 um of any row, 130 um beside the scheduler, the engines' correction,
# residence and copy index logic and the status register, and one at each register that the planned changes
# read or mask
set spare_group {
  sg13g2_inv_2 4 sg13g2_buf_2 2 sg13g2_buf_8 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_nand4_1 2
  sg13g2_nor4_2 2 sg13g2_a22oi_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1
  sg13g2_sdfrbpq_1 1
}
set spare_tie_fanout 7
set spare_pitch 360.0
set spare_search 60.0
set spare_dense_units {
  scheduler {u_scheduler.*}
  engines {g_engine*.residence* g_engine*.cf_* g_engine*.product_*}
  index {g_engine*.index*}
  status {u_config.status* u_config.irq*}
}
set spare_anchors {
  u_scheduler.eligible_q* {u_scheduler.receiving_q\[[89]\]*} {u_scheduler.granted\[[89]\]*} {port_state_q\[[89]\]*}
  {g_engine*.index\[0\]*} u_config.irq*
}

# placement
set place_density 0.62
set place_timing_driven 1
set place_routability_driven 1
set use_guides 1
set strip_units {transmit {^g_tx\[(\d+)\]}}
set strip_min 20.0
set strip_density 0.5

# picture
set image_resolution 3.3
set image_width 900

# corners: slow for setup, fast for hold, both repaired
set fast_libs [list \
  $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/libs.ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2}

# clock tree: placed trunk to the quadrants, tree builder below
set clock_port clk
set trunk_cell sg13g2_buf_16
set trunk_step 800.0
set tree_cluster_size 8
set tree_max_skew 0.15
# the root of a quadrant's tree drives the whole quadrant, up to 13,000 registers below it
set tree_root_cell sg13g2_buf_16
set sram_clock_cell sg13g2_buf_8
set sram_clock_gap 20.0
set sram_clock_lead 0.8
set stage_delay 0.13

# timing repair
set setup_margin 0.0
set hold_margin 0.1

# routing: more capacity than placement assumed on the crowded layers, where the config registers overflowed
set route_threads 8
set route_layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set route_congestion_iterations 200
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform/IHP_rcx_patterns.rules
# The kit's extraction rules are nominal. Sign-off times the slow corner with every capacitance 12% higher
# and the fast corner with it 12% lower, so the post-route stages read each corner's SPEF scaled alike.
set corner_cap_factors {slow 1.12 fast 0.88}
# transition that the post-route repair allows on any net, well below the library's limit, so that no
# weak cell drives a long wire
set eco_max_transition 0.75
