source flow/common.tcl
set clock_tree_built 1
open_checkpoint $out/$::env(PROBE_STAGE).odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# One global route without congestion rounds, to judge a placement by its
# overflow and where it lies
global_route -congestion_iterations 0 -allow_congestion -verbose \
  -congestion_report_file $out/reports/$::env(PROBE_STAGE).probe.rpt
