source flow/common.tcl
set clock_tree_built 1
open_checkpoint $out/7_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# ANTENNA CHECK AND REPAIR
# The kit has no diode cell, so a violation is mended by layer jumpers and
# the touched nets are routed again.
set report $out/reports/8_antenna.txt
set violations [check_antennas -report_file $report]
for {set round 1} {$violations > 0 && $round <= $antenna_rounds} {incr round} {
  repair_antennas -jumper_only
  detailed_route \
    -output_drc $out/reports/8_antenna.drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
  set violations [check_antennas -report_file $report]
}
puts "antenna violations: $violations"
if {$violations > 0} {
  error "$violations nets still break the antenna rules"
}

write_db $out/8_antenna.odb
