source /opt/signoff/sdc.tcl

# CLOCKS
# In mode shift every root mux passes scan_clk. Each mux output carries a
# clock of its own, generated from scan_clk, so that each port group counts
# from the registers behind its own mux: the core_clk trunk reaches its
# registers about 500 ps after the mem_clk and pclk trees reach theirs.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set scan_roots [list core u_mux_core mem u_mux_mem]
for {set port 0} {$port < 8} {incr port} {
  lappend scan_roots pclk$port u_mux_pclk$port
}
foreach {name mux} $scan_roots {
  # One clock for the registers behind this root mux, as above
  create_generated_clock -name scan_$name -source [get_ports scan_clk] -combinational \
    [get_pins $mux.u_and_or/Y]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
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
# The SRAMs have a typical view only, so they take 10%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# DRIVERS AND LOADS
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports cfg_*]

# PORTS
# Every data port is timed against the registers of its own root mux, with
# a fifth of the period outside, the chain ends included. The chains are
# grouped by clock as in mode func: the top's chains 45 to 47 hold mem_clk
# registers, and each partition's pclk chains are those of its chain report.
source constraints/scan_chains.tcl
set partition_chains [read_chain_report build/ltc_port/reports/3_gpl.chains.txt 32 {core_clk pclk}]
set core_inputs {cfg_in_valid cfg_in_data* cfg_out_ready}
set core_outputs {cfg_in_ready cfg_out_valid cfg_out_data*}
for {set chain 0} {$chain < 45} {incr chain} {
  lappend core_inputs "scan_in_top\[$chain\]"
  lappend core_outputs "scan_out_top\[$chain\]"
}
for {set port 0} {$port < 8} {incr port} {
  foreach chain [dict get $partition_chains core_clk] {
    lappend core_inputs "scan_in_port${port}\[$chain\]"
    lappend core_outputs "scan_out_port${port}\[$chain\]"
  }
}
set mem_inputs {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp* scan_in_top[45] scan_in_top[46]
  scan_in_top[47]}
set mem_outputs {axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_wvalid
  axi_wdata* axi_wstrb* axi_wlast axi_bready scan_out_top[45] scan_out_top[46] scan_out_top[47]}
set port_groups [list core $core_inputs $core_outputs mem $mem_inputs $mem_outputs]
for {set port 0} {$port < 8} {incr port} {
  set inputs [list pcs${port}_*]
  set outputs {}
  foreach chain [dict get $partition_chains pclk] {
    lappend inputs "scan_in_port${port}\[$chain\]"
    lappend outputs "scan_out_port${port}\[$chain\]"
  }
  lappend port_groups pclk$port $inputs $outputs
}
foreach {name inputs outputs} $port_groups {
  set outside [at_mean_arrival scan_$name]
  set_input_delay {*}$outside -max 2000 [get_ports $inputs]
  set_input_delay {*}$outside -min 0 [get_ports $inputs]
  set_output_delay {*}$outside -max 2000 [get_ports $outputs]
  set_output_delay {*}$outside -min 0 [get_ports $outputs]
}

# RESETS
# Asserted asynchronously and released through the reset synchronizers,
# so bounded to one scan_clk period with no hold check. Each counts from
# its own root's clock, at the pin.
set_input_delay -clock scan_core 0 [get_ports core_rst_n]
set_input_delay -clock scan_mem 0 [get_ports mem_rst_n]
for {set port 0} {$port < 8} {incr port} {
  set_input_delay -clock scan_pclk$port 0 [get_ports pclk${port}_rst_n]
}
set reset_ports [get_ports {core_rst_n mem_rst_n pclk*_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $reset_ports
# Same reason as above.
set_false_path -hold -from $reset_ports

# CROSSINGS
# In this mode the crossings between functional domains become paths
# between the root clocks above, which share scan_clk. A chain stays in one
# domain, so such a path ends only on a synchronizer's first stage or on a
# scan flop's D pin, which scan_en deselects while the chains shift. Neither
# carries shift data, so the hold check of these crossings is dropped below;
# their setup check stays. The scan shift simulation drives every one of
# these endpoints to X while every chain shifts its pattern intact.
for {set port 0} {$port < 8} {incr port} {
  # Link activity of partition i into its core_clk synchronizer, as above
  set_false_path -hold -from [get_clocks scan_pclk$port] -to [get_pins u_spine$port.u_link_sync.stage_q\[0\]*/D]
}
# Capture buffer read side and AXI response counts into core_clk, as above
set_false_path -hold -from [get_clocks scan_mem] -to [get_pins {u_capture.u_write_peer_*.stage_q[0]*/D
  u_cfg_decoder.u_burst_sync.stage_q[0]*/D u_cfg_decoder.u_bresp_sync.stage_q[0]*/D}]
# Capture buffer write side, flush and ring restart into mem_clk, as above
set_false_path -hold -from [get_clocks scan_core] -to [get_pins {u_capture.u_read_peer_*.stage_q[0]*/D
  u_capture.u_read_flush.stage_q[0]*/D u_axi_writer.u_restart.stage_q[0]*/D}]
# Ring registers copied onto mem_clk, scan flops whose D pin scan_en
# deselects, as above
set_false_path -hold -from [get_clocks scan_core] -to [get_pins {u_axi_writer.ring_base_q*/D
  u_axi_writer.ring_size_q*/D}]
