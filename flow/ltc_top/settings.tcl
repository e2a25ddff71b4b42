# DESIGN
set top ltc_top
set level_macros {fakeregfile_128x64 fakeregfile_64x64}
set blocks {ltc_port}
set signal_layers M2-M7
# Clocks route on M5 to M7, so that the trunk runs east on M6, which has 40%
# less resistance than M4, and are estimated there.
set clock_layers M5-M7
set clock_estimate_layer M6

# SYNTHESIS
# The partition and the SRAMs are black boxes from their Liberty views, and
# the partition's own sources stay out.
set clock_period 889
set black_box_modules {ltc_port fakeregfile_128x64 fakeregfile_64x64}
set black_box_libs [list build/ltc_port/ltc_port_SS.lib \
  [macro_lib fakeregfile_128x64] [macro_lib fakeregfile_64x64]]
set top_parameters {}
set rtl_excluded {rtl/ltc_port.sv rtl/ltc_port_*.sv}

# FLOORPLAN
# Sizes derived in doc/floorplan.rst. Partition origins sit on a 0.432 um
# grid, so that their pins fall on the top's M3 and M5 tracks and on sites.
set core_margin 1.080
set placement_grid 0.432
set west_margin 6.480
set south_margin 4.320
set channel_target 8.0
# From the cut west of port 3, about 2,700 east-west wires on M2, M4 and M6
# at 70% use, came 62.64 um, which overflowed around the notch's corner
# (run top-grt-3). The spine takes 28% more.
set spine_height 79.920
# Largest cell density in the spine, in percent: about five times what the
# spine's own registers and their logic take.
set spine_density 30
set macro_halo 1.080

# SRAM columns in the northwest region, pins facing a logic channel. The
# columns stand sram_spine_gap um above the spine, so that the channels'
# wires and the merge's reach the spine and the crossing channel under the
# columns rather than over them, where only M6 runs east-west: 4.32 um left
# 10,000 to 20,000 overflow over the window and crossing columns in the global
# route of the three-entry merge (runs top-cts-6 and top-cts-7).
set window_west_offset 16.200
set sram_channel 19.872
set sram_back_gap 6.048
set sram_spine_gap 32.400
set sram_stack_gap 2.160
set crossing_notch_gap 2.160

# Gates whose partition pin lies beyond trunk_reach um east of the core_clk
# pin stand at the trunk's east end, from gate_row_offset um below its row
# and far_gate_pitch um apart, each line's lane (doc/floorplan.rst, clock
# trunk).
set trunk_reach 490.0
set gate_row_offset 3.0
set far_gate_pitch 4.32

# Pin layers: vertical edges take M4, horizontal edges M5
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5

# POWER
# Straps: M5 and M6 for the rows, M7 down onto the partitions' M6 pins, M8
# and M9 as the mesh under the bumps. Each rail has a 16 um bump every 40 um
# in both directions. The SRAM columns draw about 35 W/mm2 under their own
# outline, so M8 runs at 5 um a rail, close enough that the M7 straps over a
# column reach it within a few microns (doc/floorplan.rst). M8 and M9
# straps stay at 1.5 um, inside the kit's largest width of 2 um on both
# (M9.W.5: top-rt-6's M9 straps of 8 um at 20 um a rail broke it), 1 um
# apart, the spacing that the kit asks beside a long edge. M9 therefore runs
# at 5 um a rail like M8, and a bump feeds each strap of its rail under its
# pad. Trials of several straps a rail side by side in one pitch lost all but
# one or two of them in pdngen.
set m5_strap_pitch 2.7
set m5_strap_width 0.12
set m6_strap_pitch 10.8
set m7_strap_pitch 10.8
set m8_strap_pitch 5.0
set m8_strap_width 1.5
set m9_strap_pitch 5.0
set m9_strap_width 1.5
set m9_strap_offset 5.45
set bump_pitch 40.0
# Bump rows and columns: which of each rail's M8 and M9 straps, counted from
# the south and the west, carry them. The M9 offset and the columns put a
# VDD bump about 2 um west of the middle of the east crossing column and a
# VSS bump about 9.5 um west of it, as close as the notch edge allows.
set bump_row_phase {VDD 2 VSS 6}
set bump_column_phase {VDD 4 VSS 2}
# SRAM straps: seven M5 straps across each macro, one of each rail beside
# the middle, where the drop analysis takes the pins' current; M7 straps
# stand over the M5 straps, so that M6 only joins them.
set sram_m5_pitch 2.09
set sram_m5_width 0.504
set sram_m6_pitch 4.32
set sram_m7_width 0.544

# SCAN
set scan_in_bus scan_in_top
set scan_out_bus scan_out_top
# 13,039 top scan flops (top-rt-6) need 44 chains of 300; four more keep
# room for growth, and the scan step gives them to core_clk, the domain
# with the longest chains, so that chains 0 to 44 hold core_clk registers
# and 45 to 47 mem_clk (the ports' constraints say the same).
set scan_chains 48
set scan_max_length 300
set scan_edge west

# PLACEMENT
# At 0.60 the placer packed the northwest region's logic into about a
# third of it, and a global route of that placement started from 57,116
# overflow; at 0.45 it started from 24,941 (run top-cts-5).
set place_density 0.45
# No routability mode. Its estimate spreads each net over its bounding box,
# and the notch and the partitions have no horizontal tracks, so half the
# tiles read as overflowed wherever the cells go: it ran all 40 rounds
# while the global router found no overflow. Global route judges the top.
set place_options {}
set place_pins_again 0
set max_utilization 75
# The top's worst endpoints are RTL paths that sizing cannot close, so repair
# works on the worst fifth of them to keep the stage short.
set repair_tns 20
# The spine's second record stage stands in a band between the window
# columns and the crossing SRAMs, this far (um) from each.
set merge_input_margin 10.0

# CLOCKS
# The core_clk trunk: one buffer size throughout, repeated at most every
# trunk_spacing um, on SLVT. The gated and free lines to the partitions take
# the same buffers.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_spacing 150.0
set free_tap_buffer BUFx16f_ASAP7_75t_SL
set trunk_rule_layers M6:M7
# A gate's own tap buffer stands this far above its clock pin, and a free
# line this far from its gated line.
set gate_tap_offset 1.08
set trunk_track_offset 2.16
# Every port meets a buffer at its pin, the clock ports a large one.
set port_buffer BUFx4_ASAP7_75t_L
set clock_pin_buffer BUFx16f_ASAP7_75t_SL
# Trees below the taps, as in the partition
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
# Partition views for the trunk report, the first that exists
set partition_views {build/ltc_port/handoff build/ltc_port}
# Gates reached early are held back by trim buffers of about this delay (ps),
# as measured at SS ahead of a gate or a tree root.
set trim_buffer BUFx4_ASAP7_75t_L
set trim_step 27.0
# Every core_clk tree is held back to the latest. A partition's leaves come
# the routed partition's own mean insertion at SS (port-rt-4) after its
# clock pin.
set partition_insertion 191.3
set leaf_balance_rounds 3
set leaf_sample 64
# Manhattan distance (um) from its pin at which each configuration input's
# register stands (flow/ltc_top/cts.tcl, CONFIGURATION PORT REGISTERS)
set cfg_register_reach 180

# REPAIR
set setup_margin 10
set hold_margin 10
# Hold repair after the SLVT stage and at global route keeps this much setup
# slack (ps) on every path that a delay goes on, as the ECO does
# (eco_setup_reserve): at global route a delay on axi_wready had cost its
# paths 172 ps at SS. Hold misses left go to the ECO's delay cells at the
# registers' pins.
set hold_setup_reserve 60
# Hold repair also takes the delay cells. With buffers alone it put most of
# its 20,000 cells along the partitions' south pins and beside the crossing
# SRAMs, and global route did not converge.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Logic cells on paths whose setup slack after repair is under vt_swap_slack
# (ps, a reserve for the routed wires) take their SLVT cells, in up to
# vt_swap_rounds rounds, until SLVT holds vt_swap_max_share of the level's
# cells (flow/ltc_top/vt_swap.tcl).
set vt_swap_slack 20
set vt_swap_rounds 8
set vt_swap_max_share 0.30
# Inputs that case analysis holds in both modes, repaired in the same stage
set held_inputs {scan_mode scan_en}
# Chain inputs and synchronizer first stages in mode shift, as in the
# partition
set shift_hold_margin 25
# The shift stage's hold buffers left 55 cells beyond the legalizer's
# default search of 100 rows, so it searches this far (um, x and y).
set legalize_displacement {200 150}
set max_fanout 64

# ROUTING
# Global route keeps 15% of every layer's tracks free. At 30%, the 70% use
# from which the floorplan notes derive the spine height, the shift-stage
# database started from 21,081 overflow around the notch's corner and the
# crossing columns, and ten congestion rounds took 26 minutes on a similar
# one; at 15% it started from 5,449 (run top-cts-5). The whole top uses
# about a quarter of its tracks.
set route_adjustment 0.15
set route_slew_margin 25
# Setup is not repaired again on the routed estimates. At placement the
# two repair passes took 3,700 moves for 20 ps on the merge's RTL-deep paths
# (run top-cts-5), and on routed estimates each move costs more.
set route_setup_repair 0
# With vt_route_pass 1 the SLVT stage (flow/ltc_top/vt_swap.tcl) also
# routes globally and, on that estimate, swaps the cells of paths under
# vt_route_slack (ps; top-rt-3's routed extraction read 31.5 ps worse than
# its global route) and sizes cells up on the paths still under it, with
# no new buffer. Off until that pass is judged: on top-rt-4 its global
# route, on the SLVT stage's database, left 165 overflow and read -1,299.6 ps
# before slew repair and -442.6 ps after it, where top-rt-3's global route
# stage read -192.8 ps and its routed extraction -224.3 ps; the ECO's SLVT
# swap and sizing on the routed extraction, with every net routed again,
# serve meanwhile.
set vt_route_pass 0
set vt_route_slack 20
# The AXI W pins on the notch's west inner edge move from M4 to M6. On M4
# the router left 338 of them unreached behind the east crossing column,
# which its wires cross on M6 only, and stopped (DRT-0206, run top-cts-5).
set route_pin_layers {axi_w* M6}
set route_iterations 64
set antenna_rounds 3

# ECO
# Fixes on the routed top for the misses of its recorded sign-off run
# (top-vt-1). Extracted wires of the detailed route time every net that no
# edit touches.
set eco_parasitics 7_route
# SLVT on the paths still under this setup slack (ps) at SS, in the rounds
# and up to the share that the REPAIR section sets
set eco_vt_swap_slack 0
# Hold misses that repair leaves take a delay cell at the register's pin,
# at most this many rounds, while the pin's setup slack keeps the reserve
# (ps). A delay cell costs about twice at SS what it gives at FF, which is
# the ratio that the shift steps hold each endpoint's repair to against its
# setup slack in mode func.
set eco_hold_cell HB2xp67_ASAP7_75t_L
set eco_hold_rounds 4
set eco_setup_reserve 60
set eco_hold_cost_ratio 2.0
# The func step lists the endpoints under this setup slack (ps) at SS
set eco_func_setup_bound 300
# Sites kept free on each side of a new cell while it is legalized
set eco_padding 1
# Nets beyond the touched ones that an edit step may leave without wires;
# each must keep its guides, and the route step makes them. top-rt-3's func
# step, with 336 new and 127 sized cells, left 42 (at 20 the step stopped).
set eco_max_lost_nets 100
# Port nets whose pin lies within this reach (um) of a net to be routed are
# routed again where their wiring reaches the pin by a via alone. At 20 um,
# 837 of them lost their wires on top-rt-2's ECO, and the route ended with
# 1,047 violations, half of them on PCS nets along the south edge.
set eco_port_reach 5.0
# Nets at markers that sign-off's routing check found and the router's own
# check did not, and the window (um) of the router's check on each point
# after the route. They belong to one layout: top-vt-1's Corner_Spacing on M3
# was between net57111 and net74707 at (77.427, 254.244) um (top-eco-2), and
# a new layout starts with none until its routing check has run.
set eco_reroute_nets {}
set eco_marker_points {}
set eco_marker_window 20.0
# Routes started again after a pin loses its access point (DRT-1231)
set eco_access_retries 5
# Where the incremental route ends with violations left (1), or in every
# case (2), every signal net is routed again from its guides (about 75
# minutes at the top); 0 keeps the incremental route alone. On top-rt-3 the
# incremental route stopped three times on DRT-1231 and ended its rounds
# with 5,960 violations among the merge's cells, and the whole route after
# it ran clean twice, so the whole route runs in every case.
set eco_reroute_all 2
# Routes again of the nets at router markers on the notch's west edge.
# Router violations left by the route are let through to these rounds only
# where all of them lie at that edge, and the rounds must end with none. On
# top-rt-3 each of three rounds (two alone, one beside an obstruction on the
# marker's track) brought the same markers back.
set eco_notch_rounds 1
# The func step sizes cells up on the paths still failing after the SLVT
# swap (flow/ltc_top/eco.tcl, SIZING)
set eco_sizing 1
# Overflow that the incremental global route may leave to the detailed route
set eco_max_overflow 100

# FINISH
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set view_corners {SS TT FF}
