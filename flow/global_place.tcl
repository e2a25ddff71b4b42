source flow/common.tcl
source flow/scan.tcl
open_checkpoint $out/3_pdn.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PASS
# A quick placement with the pins fixed gives the flops a place to stitch by.
global_placement -skip_io -density $place_density

# SCAN CHAINS
set chains [stitch_scan_chains $scan_in_bus $scan_out_bus $scan_chains $scan_max_length $scan_edge]
set file [open $out/reports/3_gpl.chains.txt w]
foreach chain $chains {
  puts $file [format "%3d %-12s %4d" {*}$chain]
}
close $file

# LEVEL PLACEMENT
# Cells that the level places itself after a first placement, kept where
# they are through the final one
set held {}
if {[file exists flow/$level/held_cells.tcl]} {
  source flow/$level/held_cells.tcl
}

# PINS
if {$place_pins_again} {
  source flow/$level/pins.tcl
}

# PLACEMENT
global_placement -density $place_density -timing_driven {*}$place_options
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Buffers that placement and repair added take their supplies.
global_connect

write_db $out/3_gpl.odb
stage_report 3_gpl
