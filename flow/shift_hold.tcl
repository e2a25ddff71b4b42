source flow/common.tcl
source flow/report.tcl

# MODE SHIFT
# scan_clk runs on both trees in mode shift, so the crossings from the pclk
# tree into the core_clk synchronizers become paths of one clock with a hold
# check, which mode func drops between its asynchronous clocks. The pclk
# tree arrives earlier than the core_clk tree, so those paths need hold
# buffers.
set clock_tree_built 1
read_db $out/5_repair.odb
read_libraries
read_sdc constraints/${level}_shift.sdc
set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

write_db $out/5_shift.odb
mode_report 5_shift shift
