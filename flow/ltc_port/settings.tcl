# DESIGN
set top ltc_port
set level_macros {}
set blocks {}
set signal_layers M2-M6
set clock_layers M4-M6

# SYNTHESIS
set clock_period 889
set black_box_modules {}
set black_box_libs {}
set top_parameters {}
set rtl_excluded {}
if {[info exists ::env(FIFO_DEPTH)] && $::env(FIFO_DEPTH) ne ""} {
  set top_parameters [list FIFO_DEPTH $::env(FIFO_DEPTH)]
}

# FLOORPLAN
# Core sized from the first synthesis for 58% after the tree and repair
# (doc/floorplan.rst): 1,680 sites by 475 rows.
set core_width 90.720
set core_height 128.250
set core_margin 1.080
set south_ports {pclk pclk_rst_n pcs_* scan_in* scan_out*}
set pin_layers_vertical {M5 M3}
set pin_layers_horizontal {M4}

# POWER
# M5 and M6 straps 5.4 um apart; the M6 straps are the supply pins.
set strap_pitch 5.4

# SCAN
set scan_in_bus scan_in
set scan_out_bus scan_out
set scan_chains 32
set scan_max_length 300
set scan_edge south

# PLACEMENT
set place_density 0.65
set place_options {-routability_driven}
set place_pins_again 1
set max_utilization 75
set repair_tns 100

# CLOCKS
# LVT buffers, the flow's first Vt, for both trees and the port buffers
set port_buffer BUFx4_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
# The tree builder skips a net that already holds one of its own buffers,
# so the clock pins' buffers are of another size.
set clock_pin_buffer BUFx10_ASAP7_75t_L

# REPAIR
# The hold margin covers the 4 to 8 ps that routing took from hold after
# repair on placement parasitics, and the few ps by which flat timing across
# both levels reads hold inside a block worse than the block alone.
set setup_margin 10
set hold_margin 15
# In mode shift, routing took up to 17 ps from the crossings and the chain
# inputs, whose margin is cheap because few paths need it.
set shift_hold_margin 25
# The constraints set no fanout limit, and placement repair left a BUFx10
# driving 133 pins, which went over the slew limit once routed. Repair after
# the trees holds the flow's own limit. A limit of 32 cost 1,072 buffers and
# put the rows at 59%.
set max_fanout 64

# ROUTING
set route_adjustment 0.25
# Slew margin of the repair on routed estimates, which put that net at least
# 28% faster than the extracted route did
set route_slew_margin 25
set route_setup_repair 1
set route_iterations 64
set antenna_rounds 3

# FINISH
# Fillers of every Vt, so that each gap takes the implant of its neighbours
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set view_corners {SS TT FF}
