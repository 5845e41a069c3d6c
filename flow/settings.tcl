# Layout settings of clu

# Technology
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set buffer_master BUFx2_ASAP7_75t_R
set layout_vts {R L SL}
set macro_masters {fakeram7_128x64 fakeregfile_64x64}

# Floorplan
set core_utilization 0.52
set aspect_ratio 1.6
set core_margin 1.08
# Release 1.1's die and pins, kept from release 1.3 on so that the chip's sector column stays
# as it is. The floorplan still solves the outline and stops if this die would start placement
# more than half a point from core_utilization.
set frozen_die {228.960 143.100}
set frozen_utilization_tolerance 0.005
set frozen_pins flow/pins_release_1_1.txt
set plan_width 235.0
set fifo_master fakeregfile_64x64
set fifo_pattern {u_rx_align([0-3])\.u_fifo\.}
set store_master fakeram7_128x64
set store_pattern {u_cell_store\.bank([0-3])_event([01])_half([01])\.}
set store_west 95.0
set store_east 195.0
set store_channel 8.0
set macro_orient MY
set binner_band 80.0
set east_zone 40.0
set halo_x 0.54
set halo_y 0.54

# Rows of 0.27 um meet the M4 tracks (0.048 um pitch, offset 0.012 um) every eighth row, from the
# fourth row above the core edge at 1.08 um
set macro_row_step 8
set macro_row_phase 4

# Pins
set pin_hor_layer M6
set pin_ver_layer M5
set halo_pin_band 30.0

# Taps
set tap_distance 25
set tap_reach 30.0

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set macro_m5_pitch 1.08
set macro_m5_offset 0.3
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 1.6
set mesh_pitch 21.6
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1}
set clk_chains 15
set pclk_chain 15
set scan_enable_port scan_en

# Placement
set place_density 0.65
set place_dont_use {*_SL SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Spare cells
# Each group holds one set of the kinds below, all in RVT, with its inputs on a tie cell of its
# own, and two spare flops on clk. Groups near pclk registers hold two more flops on pclk. The
# plan (section Spare cells) derives the kinds, the 25 um reach and the planning reaches, which
# leave room for legalization: 18 um around the units where fixes are most likely, 22 um elsewhere.
set spare_prefix spare
set spare_vt R
set spare_gates {INVx2 2 BUFx2 1 BUFx4f 1 NAND2x1 2 NOR2x1 2 NOR3x1 1 AND4x1 1 OR4x1 1 OR2x2 1 OA21x2 1 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 XNOR2x1 1}
set spare_flop SDFHx1
set spare_clk_flops 2
set spare_pclk_flops 2
set spare_tie TIELOx1
set spare_reach 25.0
set spare_focus_reach 18.0
set spare_plan_reach 22.0
set spare_focus_units {u_cluster_lane* u_cluster_merge u_cluster_out u_seed_finder u_halo u_apb_regs u_binner*}
set spare_row_width 3.0

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set macro_clock_pins {clk wclk rclk}
# Each macro's clock buffer is driven from the branch this many levels above the leaf of its
# nearest register, with a strong buffer, so that the macro is clocked a little before the
# registers that write it. Beside the register leaf, the cell store was clocked about 8 ps and the
# FIFOs about 24 ps after their writers at the fast corner, and the macros' 50 ps hold time took
# 596 hold cells on the write data at release 1.0.
set macro_clock_climb {fakeram7_128x64 1 fakeregfile_64x64 2}
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Timing repair after the tree
set repair_dont_use {SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
# Hold repair may use the delay cells but HB1xp67, which drove macro data pins past their slew limit.
set hold_cells {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Setup repair aims 40 ps past the limit at each stage. With the chains stitched by leaf, a scan
# input may sit farther from the flop before it, and at a 10 ps aim the lane multipliers, whose
# launch flops drive such links, came out at +25.4 ps after extraction; at 40 ps, +60.3 ps.
set setup_margin 40
set hold_margin 5
set slew_margin 10
set cap_margin 10

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Pictures
set image_width 800
