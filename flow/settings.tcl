# PLATFORM
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# OUTLINE
set core_utilization 0.52
set core_aspect 1.6
set core_rows 485                         ;# derived at RTL freeze (c277e03), doc/plan.rst
set outline_frozen 1                      ;# 0 keeps the outline while a grade's RTL changes
set die_margin 2.16                       ;# pin ring, four row pairs
set hold_area_per_macro_input 0.0213     ;# um2, release 1.1: 449 hold cells of 30.1 um2 over 1,412 inputs
set tree_area_per_sink 0.01134          ;# um2, release 1.1: 738 clock buffers of 136.5 um2 over 12,033 sinks

# MACROS
set bank_master fakeregfile_64x64
set bank_count 8
set bank_offset_south 8.0
set bank_offset_west 0.0
set bank_pair_gap 12.0                    ;# merge loops of both lanes and their hold buffers
set bank_pair_spacing 2.0
set buffer_master fakeram_256x128
set buffer_count 2
set buffer_channel 20.0
set buffer_offset_south 28.0
set buffer_offset_east 0.0
set macro_halo 2.16                       ;# eight rows, forty sites
set macro_grid_x 0.432                    ;# site and M5 track pitch in step
set macro_grid_y 2.16                     ;# rows and M4 tracks in step
set mouth_depth 6.0

# TAPS
set tap_distance 25.0
set tap_reach 30.0

# PINS
set pin_layer M5
set pin_track_pitch 0.048
set pin_track_offset 0.012
set pin_min_spacing 0.192
set north_pin_pitch 0.768

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set macro_strap_width 0.12
set macro_strap_pitch 2.4
set macro_grid_halo 1.0                    ;# core straps reach the rails at the row halo edge
set m6_m7_cut_pitch 0.08                  ;# V6 cuts at the default 34 nm break the 45 nm spacing rule

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_layer_adjustment 0.25

# PLACEMENT
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ*}
set setup_slack_margin 0.0
set setup_margin_route 10                  ;# ps, global route estimates
set setup_target_eco 20                    ;# ps, extracted wires; sign-off reads setup 2 to 10 ps better
set design_repair_margin 10                ;# percent kept from slew and capacitance limits
set max_fanout 64                          ;# loads of a repaired net, the scan enable tree among them

# CLOCK TREE
set clock_wire_layer M5
set clock_max_skew 30                      ;# ps, port registers must stay within 30 ps of the mean
set clock_cluster_spans {auto 15 20 25 30 35 40 50 60} ;# um, sink cluster spans tried by the tree stage
set clock_max_slew 55                      ;# ps at SS, under the 60 ps limit at typical
set hold_margin_cts 0                      ;# ps each hold repair aims at, derived in doc/plan.rst
set hold_margin_route 4
set hold_margin_eco 10
set hold_slack_floor 8                     ;# ps the flow leaves after the ECO
set eco_rounds 3
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set macro_clock_buffer_master BUFx4f_ASAP7_75t_R

# SPARE CELLS
set spare_prefix spare_
set spare_groups 50                        ;# derived in doc/plan.rst
set spare_mix {SDFHx1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 2 TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_high_master TIEHIx1_ASAP7_75t_L       ;# on a net of its own, so that it stands in the netlist
set spare_control_registers {^(u_ring|u_regs|u_status_tx|u_config_rx|u_command_rx|u_ring_reset|u_command|u_core_reset|u_seg_store|u_level|u_assemble)[.] ^stats.[0-9].[.]u_stats[.](p[0-9]_(valid|snap|clear)|snap_valid|snap_ovf|g_acc.*saturated|g_acc.*carry_out)}
set spare_control_exclude _codes
set spare_stream_registers {^(u_result|u_readout|u_capture)[.]}
set spare_stream_exclude {_codes|_data|[.]store\[|seg_ctx}   ;# data words and the record store
set spare_reach 20                         ;# um from a control register to the nearest group
set spare_place_reach 16                   ;# um, leaves room for the later placement steps
set spare_register_place_reach 36          ;# um from any other register
set spare_spread_reach 8.0                 ;# um from a group spread beyond the cover to a register
set spare_grid_x 4.32
set spare_grid_y 2.16
set spare_loop_margin 2.16                 ;# um kept free below the merge loops in the bank gaps
set spare_slide 10                         ;# sites a group may move off its lattice point
set spare_spacing 8.0                      ;# um between groups placed for other registers

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SCAN
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}
set scan_twin_format {SDFHx%s_ASAP7_75t_%s}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_core_clock clk_core
set scan_core_chains 7
set scan_ring_clock clk_ring
set scan_band_height 8.64
set sync_first_stage meta                  ;# first-stage register of pme_sync
set scan_hop_skew 10                       ;# ps a capture clock may trail its launch clock
set scan_hop_price 1.0                     ;# um of detour worth 1 ps of skew beyond that

# LIMITS
set slvt_share_max 0.25
set loop_slvt_target 0.20                  ;# SLVT share that the ECO leaves in each merge loop
set loop_swap_slack 60                     ;# ps a loop cell needs to go back to LVT
