# OUTLINE
# The outline follows from the cell area at RTL freeze: cells and macros fill 46% of the core less the keep-out,
# with the die at 1.6:1 and the keep-out a square of a quarter of the die height at the die's northeast corner.
set cell_area_um2 522662.5              ;# routed cells at RTL freeze, from make outline
set target_utilization 0.46
set aspect_ratio 1.6
set keepout_fraction 0.25
set core_margin_x 10.12                ;# 22 sites
set core_margin_y 10.88                ;# 4 rows

# MACROS
set channel 40.0
set north_channel 100.0
set south_channel 60.0
set macro_halo 5.0
set macro_top_pitch 6.9                ;# top edges 0.8 um above a multiple of this routed clean
set macro_top_offset 0.8
# D's centre along the spine, still west of the core's centre. At 0.33 the group table packed into the band between D
# and the north row, 1,140 um wide and 400 um high, where met1 and met3 filled, and the global router detoured 41 nets
# round D by up to 3.5 mm (run route 7); the ECO left 51 pins over the slew limit on them. At 0.46 the same global
# route detoured one net, with 2.8% less wire (run route 8).
set descriptor_x_fraction 0.46

# PINS
set pin_pitch_ns 0.92                  ;# two met2 tracks
set pin_pitch_ew 1.36                  ;# two met3 tracks
set pin_edge_gap 20.0

# POWER GRID
set rail_width 0.48
set m4_strap_width 1.6
set m4_strap_pitch 90.0
set m5_strap_width 10.0
set m5_strap_pitch 180.0
set m5_first_vdd 45.0                  ;# centre above the die's lower edge

# PLACEMENT
# The cells take about 15% of the room between the macros. At a target density of 0.55 they sat in clumps west of
# and above the descriptor macro, where met1 and met3 were full, and the global router cleared its overflow by
# detouring 70 nets round that macro, up to 4.5 mm for a 0.55 mm span (run route 6).
set place_density 0.40
set max_fanout 20

# REPAIR MARGINS
# On run route 3 the worst setup slack at ss fell by 0.125 ns and the worst hold slack at ff by 0.19 ns from the
# global-routing estimate to the extracted routed layout. The repairs before detailed routing keep more than that.
set repair_setup_margin 0.15           ;# ns at ss
set repair_hold_margin 0.20            ;# ns at ff
