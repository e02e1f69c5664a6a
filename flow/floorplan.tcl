# PAD RING
# Seal ring offset (70 um), bond pad (70 um) and pad (180 um) from each die edge.
set pad_ring_depth 320.0
set bond_offset 140.0
# Width of the filler beside each supply pad.
set supply_pad_gap 1.0
# Signal pads along each edge, west and east listed north to south, north and
# south listed west to east. Supply pads are found by name and spread in between.
set pad_sides {
    west  {vec_clk vec_valid vec_data vec_ready}
    north {spi_sclk spi_cs_n spi_mosi spi_miso clk rst_n test_mode scan_en}
    east  {head_clk head_frame head_data laser_clk laser_fire laser_delay}
    south {}
}

# MACROS
set halo_pin 2.0
set halo_side 40.0
set bank_channel 100.0
# Each SRAM: core corner, inward offsets of its outline from that corner, and
# orientation. Pins lie on the bottom edge in R0, so R0 faces them south and
# MX faces them north.
set macro_places {
    u_core/u_seg_queue/u_ram/u_macro    sw   0.00   0.00 MX
    u_core/u_field_corr/u_xy_0/u_macro  ne   0.00   0.00 R0
    u_core/u_field_corr/u_xy_1/u_macro  ne 456.64   0.00 R0
    u_core/u_field_corr/u_xy_2/u_macro  ne   0.00 291.34 MX
    u_core/u_field_corr/u_xy_3/u_macro  ne 456.64 291.34 MX
    u_core/u_field_corr/u_z_0/u_macro   ne   0.00 522.68 R0
    u_core/u_field_corr/u_z_1/u_macro   ne 276.80 522.68 R0
    u_core/u_field_corr/u_z_2/u_macro   ne   0.00 814.02 MX
    u_core/u_field_corr/u_z_3/u_macro   ne 276.80 814.02 MX
}

# KEEP-OUT
# Core corner and the box's inward extent from it.
set keepout_corner se
set keepout_size {300.0 300.0}
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# ROUTING
set max_routing_layer Metal5

# POWER GRID
# Longest stretch of a row's rail without a via up to the TopMetal1 straps.
# Each rail meets a strap of its own net every 75.6 um, so this allows one
# missing crossing.
set rail_via_gap 155.0

# UTILIZATION
# Cells and SRAMs over the core less the keep-out.
set target_utilization 53.0
set utilization_tolerance 2.0

# SCAN
# Chain i enters at vec_data[i] and leaves at the pad listed, in group i / 2.
set scan_outputs {head_data_0 head_data_1 head_data_2 head_data_3 laser_delay_0 laser_delay_1 laser_delay_2 laser_delay_3}
set scan_balance 0.05
# Blocks in shift-group order. The cuts fall after the vector side and the
# first part of the intake, after planner cell 12, and after the focus and
# X/Y correction, so that the profile generator, the pulse and sample logic
# and the planner's head cells share group 3. Planner cells are u_planner/N,
# with cell 0 at the head.
set scan_group_order {
    u_vec_fifo u_vec_rx u_vec_sync u_spi_slave u_cfg_regs u_seg_queue u_mbist u_clk_rst u_core
    u_intake
    u_planner/15 u_planner/14 u_planner/13 u_planner/12
    u_planner/11 u_planner/10 u_planner/9 u_planner/8 u_planner/7 u_planner/6 u_planner/5 u_planner/4
    u_field_corr
    u_planner/3 u_planner/2 u_planner/1 u_planner/0
    u_profile_gen u_pulse_sync u_point_sampler u_head_link
}
# A cut moves at most this many flops to reach a block boundary, which keeps
# every chain within the balance above.
set scan_cut_tolerance 40
# Clock generator flops that stay plain so that shift clocks keep running.
set plain_flops 5
