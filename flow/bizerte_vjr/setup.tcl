# bizerte_vjr flow settings, read by yosys and openroad alike

set design bizerte_vjr
set build_dir [expr {[info exists ::env(BVJR_BUILD)] ? $::env(BVJR_BUILD) : "build/bizerte_vjr"}]
set func_sdc constraints/bizerte_vjr_func.sdc
set shift_sdc constraints/bizerte_vjr_shift.sdc

# Cells and macros
# LVT comes first, so flops and the clock tree are LVT.
set vt_flavours {L R SL}
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28}

# Synthesis
set clock_period_ps 1111
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set plain_flop DFFHQNx1
set scan_flop SDFHx1
# Every flop but DFFHQNx1 is barred: the scan swap needs a twin with the same D and QN.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* ICG* SDF*
  DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
}

# Floorplan
set aspect_ratio 5.0
set target_utilization 0.52
set row_height 0.27
# Keeps the outermost rails and their vias inside the die. It is a whole number of rows and
# of M4 track pitches, so macros flush with the core edge have their pins on tracks.
set core_margin 2.16
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0
# "stacked" stands the mal and dlp store pairs over the banks as two full-height columns, with
# a fixed outline. The earlier arrangements stay buildable through BVJR_ARRANGEMENT:
# "staggered" (banks on the south edge between the engines' north store pairs, run pass1),
# "central" (every SRAM on the north edge around a middle column) and "row". A pass density
# below 1.0 caps the density in the staggered passes; run a0-stag capped them at 0.40 and its
# crowd moved to the band above bank 1, so the caps are off.
set floorplan_arrangement [expr {[info exists ::env(BVJR_ARRANGEMENT)] ? $::env(BVJR_ARRANGEMENT) : "stacked"}]
set pass_density 1.0
set hold_buffer BUFx2_ASAP7_75t_L
set hold_buffers_per_input 5
set pin_face_density 0.5
set channel_limit 20.0
set mouth_depth 3.0
# The platform's M5 and M4 tracks (offset, pitch), on which macro pin centres are placed
set pin_tracks {vertical {0.012 0.048} horizontal {0.012 0.048}}

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set engines {ids mal dlp app}
set pin_edge_clearance 1.0

# Spares
set spare_masters {
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R
  xor XOR2x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
}
# 2% of the cell area is the floor; the margin covers the growth from repair and the tree.
set spare_share 0.023
set spare_reach 15.0

# Power grid
set rail_width 0.018
# M5 at half the M6 pitch, so that every register file (8.368 um wide) lies under at least
# three pairs. At 5.4 um a file got one or two pairs by its position, and run pass1's static
# drop reached 2.32%; the same layout with the grid rebuilt at 2.7 um read 1.59%.
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.4 pitch 10.8 offset 2.0}
set m6_m7_cut_pitch 0.078

# Routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set grt_layer_adjustment 0.25

# Placement
# A fixed target of 0.60 with no padding, as in runs drt-trial and a0-320. Run a0-stag set the
# target just above the padded fill (0.53, one site of padding) and its global-route demand
# rose by a third, with more detailed-routing violations after each round.
set place_density 0.60
# Dispatch cells farther than this, in um, beyond their engine's pin span are moved into it
set dispatch_reach 30.0
set cell_padding 0
set port_buffer BUFx4_ASAP7_75t_L
set max_repair_utilization 0.70
set scan_chains 8
set pclk_chain 7
set scan_out_buffer BUFx2_ASAP7_75t_L
# First stages of bvjr_sync and bvjr_reset_sync, by their register names after synthesis
set sync_first_stages [list {*.stage1$*} {*.stage1\[*\]$*} {*.meta$*}]
# A leaf buffer of the scan_en tree drives at most this many SE pins, placed close together.
set scan_enable_fanout 24

# Clock tree, lengths in um
set macro_clock_buffer BUFx24_ASAP7_75t_L
set gate_span 60
set clock_fanout_reach 30
# At 40 um the BUFx4 that the SDC puts on the clock port drove 59 um of wire to the first root
# repeater, with a 65 ps edge at its input at the slow corner in run clock-4.
set clock_repeater_distance 30
# Slew in ps at the slow corner, with the platform's clock wire
set clock_slew_target 58

# Macro pin gaps, closed on M4 during each route
# The register files' pins stand 144 nm apart with two tracks between them, and a wire on one
# of those tracks near the edge breaks M4's end-of-line keep-out against the pin.
set pin_gap_masters {fakeregfile_128x64}
set pin_gap_layer M4
set pin_gap_reach 0.2
set pin_gap_stub 0.05
set pin_gap_max 0.2
# Gaps closed beside the pins in an end-of-line marker, after the route
set pin_gap_spacing 0.024
