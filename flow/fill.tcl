source flow/common.tcl
set clock_tree_built 1
open_checkpoint $out/8_antenna.odb

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. Every row is filled, between the taps.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $out/9_fill.odb
