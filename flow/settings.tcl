# library
set vts {RVT LVT}
set vt_suffixes {R L}
set sram_master fakeram_256x128
set tap_master TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t

# floorplan
set target_utilization 0.56
set aspect_ratio 1.6
set core_margin 2.16
set stage_count 8

# hold buffers beside the sram pins
# 138 inputs, five BUFx2 each, legalized at 60% in a strip along the 84 um pin edge
set sram_inputs 138
set hold_buffers_per_input 5
set hold_buffer_area 0.0729
set hold_room_density 0.6
set sram_halo_pin 0.54
set sram_halo_south 1.08

# pins
set tap_pin_layers {M5 M7}
set north_pin_layers {M5 M7}
set pin_length 0.216
set tap_bits {tap_window 256 tap_hit_addr 16 tap_action 12 tap_hit 1 tap_valid 1}

# taps
set tap_distance 25

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set rail_pitch 0.54
set m5_width 0.216
set m5_pitch 4.32
set m5_offset 2.7
set m6_width 0.544
set m6_pitch 10.8
set m6_offset 2.7
set m8_width 1.6
set m8_pitch 10.8
set m8_offset 5.4
# the M9 straps, the unit's supply pins, repeat every 5.4 um for each net, twice as dense as in release 1.0, which
# halves the M9 share of the static drop for the speed grade's 6.4 mW srams and keeps a margin in every level
set m9_width 1.6
set m9_pitch 5.4
set m9_offset 5.4
set sram_m5_width 0.216
set sram_m5_pitch 4.32
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set stack_columns 5

# scan
set core_chains 15
set ring_chain 15
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# spare cells
# each island holds what the largest of the worked fixes in the specification (section Spare cells) takes, and two
# of each gate kind at least: kind, master and count. The lvt buffers stand in the islands beside the tap strips
# and beside the sequencer, and the ring node's island holds ring-tree flops. No kind is one that the updated
# kit bans, and none is slvt.
set spare_gates {
    inv INVx2_ASAP7_75t_R 4
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    and2 AND2x2_ASAP7_75t_R 3
    or2 OR2x2_ASAP7_75t_R 2
    xor2 XOR2x2_ASAP7_75t_R 2
    xnor2 XNOR2x2_ASAP7_75t_R 4
    ao21 AO21x1_ASAP7_75t_R 2
    oa21 OA21x2_ASAP7_75t_R 2
    ao22 AO22x1_ASAP7_75t_R 2
}
set spare_buffers {buf BUFx4f_ASAP7_75t_L 2}
set spare_flop SDFHx2_ASAP7_75t_R
set spare_ring_flops 2
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 20
# islands are packed into rows of this width (um); the south band keeps a strip of this height (um) free for the
# tap registers under its first row of islands, and each channel between and beside the sram pairs holds this
# many islands
set spare_island_width 4.32
set spare_tap_clearance 12
set spare_channel_islands 3

# placement
set place_density 0.62
set max_fanout 24

# clock tree
# lvt buffers keep the insertion delay short and its spread between corners small
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
set clock_cluster_size 20
set clock_cluster_diameter 25

# timing repair
set setup_margin 10
set hold_margin 10

# routing
set routing_adjustment 0.25
set fill_masters {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set global_route_worst_slack -20
