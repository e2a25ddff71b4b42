source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 889 [get_ports core_clk]
for {set port 0} {$port < 8} {incr port} {
  create_clock -name pclk$port -period 1000 [get_ports pclk$port]
}
create_clock -name mem_clk -period 1000 [get_ports mem_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {pclk* mem_clk}]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan stays off in mode func, so every root mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# CONFIGURATION STREAM (west, host controller across the die)
set core_outside [at_mean_arrival core_clk]
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_input_delay {*}$core_outside -max 490 $cfg_inputs
set_input_delay {*}$core_outside -min 0 $cfg_inputs
set_output_delay {*}$core_outside -max 490 $cfg_outputs
set_output_delay {*}$core_outside -min 0 $cfg_outputs

# PCS (south, under each partition)
for {set port 0} {$port < 8} {incr port} {
  set pcs_inputs [get_ports pcs${port}_*]
  set pclk_outside [at_mean_arrival pclk$port]
  set_input_delay {*}$pclk_outside -max 400 $pcs_inputs
  set_input_delay {*}$pclk_outside -min 0 $pcs_inputs
}

# CAPTURE MEMORY (notch)
set mem_outside [at_mean_arrival mem_clk]
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
set axi_outputs [get_ports {axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize*
  axi_awburst* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set_input_delay {*}$mem_outside -max 400 $axi_inputs
set_input_delay {*}$mem_outside -min 0 $axi_inputs
set_output_delay {*}$mem_outside -max 400 $axi_outputs
set_output_delay {*}$mem_outside -min 0 $axi_outputs

# SCAN PORTS
# The chains shift only in mode shift (constraints/ltc_top_shift.sdc). In mode
# func the scan inputs are held and the outputs are not observed, so both are
# delayed only to keep every endpoint constrained, each against the clock of
# its own chain, so that no scan port path crosses clocks. The scan step
# orders each level's chains by clock name and shares them by flop count: the
# top's chains 45 to 47 hold mem_clk registers. A partition's split between
# core_clk and pclk moves with its FIFO depth, so it is read from the
# partition's chain report. The outputs get nearly the whole period, because
# a chain's last register can stand anywhere on the die while its port is on
# the west edge.
source constraints/scan_chains.tcl
set partition_chains [read_chain_report build/ltc_port/reports/3_gpl.chains.txt 32 {core_clk pclk}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 45} {incr chain} {
  lappend core_scan_inputs "scan_in_top\[$chain\]"
  lappend core_scan_outputs "scan_out_top\[$chain\]"
}
for {set port 0} {$port < 8} {incr port} {
  foreach chain [dict get $partition_chains core_clk] {
    lappend core_scan_inputs "scan_in_port${port}\[$chain\]"
    lappend core_scan_outputs "scan_out_port${port}\[$chain\]"
  }
}
set_input_delay {*}$core_outside -max 100 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 10 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set mem_scan_inputs [get_ports {scan_in_top[45] scan_in_top[46] scan_in_top[47]}]
set mem_scan_outputs [get_ports {scan_out_top[45] scan_out_top[46] scan_out_top[47]}]
set_input_delay {*}$mem_outside -max 100 $mem_scan_inputs
set_input_delay {*}$mem_outside -min 0 $mem_scan_inputs
set_output_delay {*}$mem_outside -max 10 $mem_scan_outputs
set_output_delay {*}$mem_outside -min 0 $mem_scan_outputs
for {set port 0} {$port < 8} {incr port} {
  set pclk_outside [at_mean_arrival pclk$port]
  set pclk_scan_inputs {}
  set pclk_scan_outputs {}
  foreach chain [dict get $partition_chains pclk] {
    lappend pclk_scan_inputs "scan_in_port${port}\[$chain\]"
    lappend pclk_scan_outputs "scan_out_port${port}\[$chain\]"
  }
  set_input_delay {*}$pclk_outside -max 100 [get_ports $pclk_scan_inputs]
  set_input_delay {*}$pclk_outside -min 0 [get_ports $pclk_scan_inputs]
  set_output_delay {*}$pclk_outside -max 10 [get_ports $pclk_scan_outputs]
  set_output_delay {*}$pclk_outside -min 0 [get_ports $pclk_scan_outputs]
}

# CROSSINGS
# Every functional clock is asynchronous to every other. Each crossing is a
# Gray pointer, a handshake level or a word that a synchronized pointer
# qualifies, so it is bounded to one period of the faster clock, and its
# hold check is dropped.
foreach other [concat [lmap port {0 1 2 3 4 5 6 7} {string cat pclk $port}] mem_clk] {
  # Bounded as above, from the other clock into core_clk.
  set_max_delay 889 -ignore_clock_latency -from [get_clocks $other] -to [get_clocks core_clk]
  # Bounded as above, from core_clk into the other clock.
  set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $other]
  # No hold check between asynchronous clocks: the synchronizers take any skew.
  set_false_path -hold -from [get_clocks $other] -to [get_clocks core_clk]
  # Same reason as above, in the other direction.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $other]
}

# RESETS
# Each reset is asserted asynchronously and reaches only reset synchronizers,
# so it is bounded to one core_clk period, counted from the pin, with no hold
# check. The input delays name the domain and add nothing to the bound. They
# count from the clock port, not from the mean arrival, because an assertion
# is not launched by the tree and the bound leaves clock latency out.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock mem_clk 0 [get_ports mem_rst_n]
for {set port 0} {$port < 8} {incr port} {
  set_input_delay -clock pclk$port 0 [get_ports pclk${port}_rst_n]
}
set reset_ports [get_ports {core_rst_n mem_rst_n pclk*_rst_n}]
set_max_delay 889 -ignore_clock_latency -from $reset_ports
# Same reason as above: released through a synchronizer in each domain.
set_false_path -hold -from $reset_ports
