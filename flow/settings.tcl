proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# design and build, from make
set top $env(TOP)
set build_dir $env(FLOW_BUILD)
set netlist $env(NETLIST)
set sdc_file $env(SDC)
set mode_sdc_files $env(MODE_SDCS)
set threads $env(THREADS)
set dont_use $env(DONT_USE)

# floorplan
set die_width 4100
set die_height [setting DIE_HEIGHT 1700]
set seal_ring_width 70
set bond_pad_master bondpad_70x70
set corner_master sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set core_ring_space 35
set core_site CoreSite

# pad order, west to east and south to north
proc pad_bus {name from to} {
  set step [expr {$from <= $to ? 1 : -1}]
  set pads {}
  for {set bit $from} {$bit != $to + $step} {incr bit $step} {
    lappend pads u_pad_${name}_$bit
  }
  return $pads
}
set south_pads [concat \
  [pad_bus eth_rx_data 0 15] \
  u_pad_eth_rx_valid u_pad_eth_rx_last u_pad_eth_rx_error u_pad_eth_rx_clk \
  u_pad_vdd_south u_pad_vss_south u_pad_iovdd_south u_pad_iovss_south \
  u_pad_cpri_clk [pad_bus cpri_tx_k 1 0] [pad_bus cpri_tx_data 15 0]]
set north_pads [concat \
  [pad_bus ret_data 0 7] u_pad_ret_valid u_pad_ret_last \
  u_pad_vdd_north_0 u_pad_vss_north_0 \
  u_pad_test_mode u_pad_scan_en [pad_bus scan_in 0 3] u_pad_bist_start u_pad_core_clk \
  u_pad_iovdd_north u_pad_iovss_north \
  u_pad_rst_n u_pad_frame_sync [pad_bus status 0 1] \
  u_pad_vdd_north_1 u_pad_vss_north_1 \
  [pad_bus scan_out 0 3] \
  u_pad_vdd_north_2 u_pad_vss_north_2]
set east_pads {u_pad_vdd_east u_pad_vss_east u_pad_iovdd_east u_pad_iovss_east}
set west_pads {u_pad_vdd_west u_pad_vss_west u_pad_iovdd_west u_pad_iovss_west}

# cell region and macro rows, in um
set cell_region_height [setting CELL_REGION_HEIGHT 964]
set target_utilization 0.53
set utilization_tolerance 0.005
# cell area that the flow adds after detailed placement, as a share of the region's free rows
set post_placement_growth 0.07
# rows are kept 5 um off a macro's pin edges and 3 um off its other edges
set macro_halo_x 3
set macro_halo_y 5
set macro_min_gap 60
set narrow_gap 150
set bank_gap 80
set west_margin 20
set strip_height 40
set back_to_back_gap 10
set channel_height 200

# units above each u_macro, west to east
# row C pairs each macro with the row A macro that it aligns under
set row_a_macros {u_bank_0 u_bank_1 u_bank_2 u_bank_3}
set row_b_macros {u_bank_4 u_bank_5 u_bank_6 u_bank_7}
set row_c_macros {u_desc_0 u_bank_0 u_desc_1 u_bank_1 u_map_ram u_bank_3}
set east_macros {u_cw_ram}

# power grid
set core_ring_layers {TopMetal1 TopMetal2}
set core_ring_width 10.0
set core_ring_spacing 5.0
set core_ring_offset 4.0
set supply_pad_feeds {sg13g2_IOPadVdd {vdd VDD TopMetal2} sg13g2_IOPadVss {vss VSS TopMetal1}}
set feed_space 5.0
# a feed drawn as fingers of at most this width (um), or as whole plates where empty, as release 1.2 has them
set feed_finger_width [setting FEED_FINGER_WIDTH ""]
set feed_slit_width 3.0
set feed_via_cut 0.9
set feed_via_pitch 1.96
set feed_via_enclosure 0.5
set rail_layer Metal1
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 2.2
set macro_strap_pitch 20.0
set macro_strap_offset 5.0

# scan
set scan_chain_count 4
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_latch sg13g2_dllrq_1
set scan_buffer sg13g2_buf_2
set scan_fanout 8
set scan_band_height 30.24

# placement
set signal_layers Metal1-TopMetal1
set place_density 0.65
set tie_fanout 8
set tie_tile_width 120.0
set tie_tile_height 60.48
set post_global_place_hook [setting POST_GLOBAL_PLACE_HOOK ""]
# a clock whose registers are placed together under their output pads, with the box's width and height in
# um; none leaves every register to the placer
set clock_cluster [setting CLOCK_CLUSTER ""]
# setup repair at detailed placement, with this margin where one is given; otherwise the clock tree
# stage repairs setup first
set place_setup_margin [setting PLACE_SETUP_MARGIN ""]

# clock tree
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_step 250.0
set clock_leaf_buffer sg13g2_buf_8
set clock_fanout 8
set sram_clock_lead [setting SRAM_CLOCK_LEAD 0.7]
# the lead that each sram keeps after the tree and on the routes, and how late it may come; no tolerance
# leaves the lead as the tree builder made it
set sram_lead_aim [setting SRAM_LEAD_AIM $sram_clock_lead]
set sram_lead_tolerance [setting SRAM_LEAD_TOLERANCE ""]
set cts_options [setting CTS_OPTIONS ""]
set gate_tree_options [setting GATE_TREE_OPTIONS ""]
set gate_tree_buffer [setting GATE_TREE_BUFFER sg13g2_buf_8]
# on the routes, how much later than its domain's latest ungated register a gated bank may arrive before its
# subtree buffers are sized up; none leaves the subtrees as the tree builder sized them
set late_bank_margin [setting LATE_BANK_MARGIN ""]
# rounds of the routed repair's spread passes, each judged on the routes of the one before
set spread_rounds [setting SPREAD_ROUNDS 1]
set scan_en_upper_buffer sg13g2_buf_4
# latest less earliest register clock arrival at the slow corner; release 1.1's for the input clocks
set clock_spread_limits {core_clk 0.3 eth_rx_clk 0.110 cpri_clk 0.011}

# timing repair
set setup_margin 0.2
set hold_margin 0.1
# hold repair on the global routes, which the routed repair otherwise does alone on extracted wires
set global_route_hold_repair [setting GLOBAL_ROUTE_HOLD_REPAIR 1]
set eco_setup_margin 0.05
set eco_hold_margin 0.05
# capacitance of the extracted routes at each corner, as sign-off takes its maximum and minimum RC
set rc_corner_factors {slow 1.12 fast 0.88}

# spare groups
set spare_tile 200.0
set spare_area_limit 0.03

# routing
set routing_adjustments {Metal1 0.4 Metal2 0.25 Metal3 0.2 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set antenna_rounds 3

# decap and fill
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set filler_cells {sg13g2_fill_2 sg13g2_fill_1}
set decap_share 0.7
