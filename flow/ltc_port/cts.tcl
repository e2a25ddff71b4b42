source flow/common.tcl
source flow/report.tcl
open_checkpoint $out/4_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# PORT BUFFERS
# Every port meets a buffer at its pin. buffer_ports leaves out the clocks
# and scan_en, which case analysis holds, so those get theirs by name. A
# clock pin's buffer drives the wire to its tree's root, which would
# otherwise load the port's driver.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
foreach {port cell} [list scan_en $port_buffer core_clk $clock_pin_buffer pclk $clock_pin_buffer] {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax]) / double($units)}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - round($row_height * $units)) / double($units)}]
  insert_buffer -net $port -buffer_cell $cell -location [list $x $y] -buffer_name ${port}_pin_buffer
}

# CLOCK TREES
# One tree from each clock pin, core_clk and pclk, with no gate below
# them. The partition's budget is 270 ps from pin to leaf and 45 ps of skew
# at SS for core_clk, 330 ps and 60 ps for pclk.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# TREE FIGURES
# The budgets count from the built tree, so the report reads the
# constraints again with propagated clocks.
set clock_tree_built 1
source constraints/${level}_func.sdc
estimate_parasitics -placement

write_db $out/5_cts.odb
tree_report 5_cts
