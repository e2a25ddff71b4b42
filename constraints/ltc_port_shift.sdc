source /opt/signoff/sdc.tcl

# CLOCKS
# In mode shift the top's root muxes pass scan_clk to both clock pins.
create_clock -name scan_clk -period 10000 [get_ports {core_clk pclk}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The chains shift: scan_mode and scan_en are held high.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORTS
# Every data port is timed against scan_clk with a fifth of the period
# outside, the chain ends included.
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {win_read_data* rec_drop_number* ts_value* ack_in_* reg_port_enable
  reg_fold_enable reg_req reg_write reg_addr* reg_wdata* pcs_* scan_in*}]
set_input_delay {*}$scan_outside -max 2000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# RESETS
# Asserted asynchronously and released through the reset synchronizers,
# so bounded to one scan_clk period with no hold check.
set_input_delay {*}$scan_outside 0 [get_ports {core_rst_n pclk_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n pclk_rst_n}]
# Same reason as above.
set_false_path -hold -from [get_ports {core_rst_n pclk_rst_n}]

# CROSSINGS
# In this mode both clock pins carry scan_clk, so the crossings between the
# FIFO's pclk and core_clk sides become paths of one clock. A chain stays in
# one domain, so such a path ends only on a synchronizer's first stage or on
# a scan flop's D pin, which scan_en deselects while the chains shift.
# Neither carries shift data, so the hold check of these crossings is
# dropped below; their setup check stays. At the top the two trees are
# reached far apart, the core_clk trunk about 930 ps and a pclk tree about
# 250 ps after scan_clk. The scan shift simulation drives every one of these
# endpoints to X while every chain shifts its pattern intact.
# Every path into a first stage comes from the other side, as above.
set_false_path -hold -to [get_pins {u_fifo.u_sync_*.stage_q[0]*/D}]
# FIFO storage on pclk into the core_clk read registers, as above
set_false_path -hold -from [get_cells u_fifo.storage_q*] -to [get_pins {rd_data*/D u_fifo.rd_entry_q*/D}]
