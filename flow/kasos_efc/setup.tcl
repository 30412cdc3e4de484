set design kasos_efc
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 160}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : \
  [expr {$grade == 160 ? "build/$design" : "build/${design}_$grade"}]}]
set events [expr {[info exists ::env(EVENTS)] ? $::env(EVENTS) : ""}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

# kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/$sram_master.lef]

# the platform copy of the standard-cell Liberty is the one that sign-off reads
set corner_libs [dict create \
  slow [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib] \
  typ [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]]
# sessions that repair across corners load these two; the typical corner is checked on its own
set flow_corners {slow fast}

# synthesis
set synth_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp}
set synth_period_ps [dict get {120 8317 160 6238} $grade]
set enable_gate sg13g2_slgcp_1
set enable_gate_min_registers 4

# floorplan
set utilization 0.52
set core_side_um 1795.56
set pad_ring_um 180
set bond_offset_um 140
set core_margin_um 15.2
set column_offset_um 120
set column_end_um 10
set back_gap_um 10
set sram_halo_um 15
set min_channel_um 60
set min_band_um 30
set supply_pad_gap_um 10
set track_pitch_x 0.48
set track_pitch_y 0.42

# scan
set scan_excluded {u_controller_a u_controller_b}
set scan_chains 4

# power grid
# one value a ring layer, TopMetal1 and TopMetal2: a TopMetal2 line wider than 5 um needs 5 um of space over a run
# of more than 50 um (the kit's rule TM2.bR), which the margin has no room for, so the TopMetal2 rings stay under
# 5 um wide. Both pairs span 10.8 um from 1 um outside the core, which leaves at least 2.2 um to the pads on every
# side (2.0 um is the TopMetal2 space) once the core's corner is snapped to the rows and tracks.
set core_ring_width {4.4 4.3}
set core_ring_spacing {2.0 2.2}
set core_ring_offset 1.0
set metal5_strap_width 2.2
set sram_strap_pitch 25.2
set topmetal1_strap_width 4.0
set topmetal2_strap_width 8.0
set top_strap_pitch 75.6

# placement and routing
set min_signal_layer Metal2
set max_signal_layer Metal5
set max_supply_layer TopMetal2
set place_density 0.60
set wake_density 0.45
set test_controls {test_mode scan_en}

# spare groups
# A cell's origin must lie within 200 um of a group's centre. The groups are spread for 199 um, since the
# coverage is proved on row sites sampled every 1.92 um.
set spare_reach_um 199
set spare_width_um 41.28
set spare_band_groups 3
set spare_pitch_um 196
set spare_offset_um {192.6 98}

# clock tree and repair
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_tree_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
set clock_drive_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 150
set gate_cluster_diameter 300
set gate_leaf_buffers 3
set gate_leaf_span 80
set own_tree_loads {0.08 0.2 0.5}
set own_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_wire_cap 0.0002
set enable_gate_buffer sg13g2_buf_4
set clock_inverter sg13g2_inv_8
set clock_buffer_distance 500
set trunk_buffers 2
set clock_skew_window 0.55
# A balanced rx_clk branch ends this far below the latest register, so that balancing never sets rx_clk's
# insertion, which is held to 3.3 ns.
set rx_clock_headroom 0.1
set shift_alignment 3.2
set setup_margin 0.05
set hold_margin 0.05

# routing
set metal2_adjustment 0.65
set metal3_adjustment 0.45
set upper_adjustment 0.10
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set hold_delay_cell sg13g2_dlygate4sd1_1
# ECO margins
# On run r27's last ECO database the rounds' timing with the corner files read sign-off's slack to within 1e-6 ns at
# the 20 worst setup and hold endpoints of every mode and corner, so a margin carries only the sign-off target and
# what a round's own reroute changes.
# The rounds time with the grade's constraints, and setup takes the 0.258 ns bar of 120.24 MHz, which binds the
# clocks that do not change with the grade, and what a reroute moves. The metal fill's cost is kept off the paths
# below their bar by the fill guard (scripts/fill_guard.sh) instead of a margin.
set eco_setup_margin 0.3
# Hold takes the 0.014 ns target and the 41 ps that one round lost once its hold buffers were routed: the func hold
# round at fast, run again on r27's 5_hold_2, mended lane 1's B_ADDR[5] from -0.030 to +0.031 ns, and it read
# -0.010 ns on the rerouted wires. Sign-off's slow hold matched the rounds' too, so slow needs no more.
set eco_hold_margins {slow 0.055 typ 0.055 fast 0.055}

# final layout
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_gds [list \
  $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $kit/sg13g2_io/gds/sg13g2_io.gds \
  $platform/gds/bondpad_70x70.gds \
  $kit/sg13g2_sram/gds/$sram_master.gds]
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_.*}
