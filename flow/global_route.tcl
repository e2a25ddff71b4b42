source flow/common.tcl
source flow/report.tcl
set clock_tree_built 1
open_checkpoint $out/5_shift.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Total overflow from the last congestion table in a router log
proc overflow_in {log} {
  set overflow ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "global route: no overflow figure in the congestion table"
  }
  return $overflow
}

# GLOBAL ROUTE
# Congestion is allowed through, so that the overflow is reported and
# judged here rather than stopping the run.
utl::teeStringBegin
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $out/reports/6_grt.congestion.rpt
set overflow [overflow_in [utl::teeStringEnd]]

# REPAIR ON ROUTED ESTIMATES
# Slew and capacitance are repaired again on the routed wires, whose load
# placement underestimates, with a margin for the extracted route, which
# read a high-fanout net at least 28% slower than this estimate. Timing is repaired
# only where setup or hold broke. The nets that repair touched are routed
# again.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $route_slew_margin -cap_margin 10
set setup_broken [expr {$route_setup_repair && [sta::worst_slack_cmd max] < 0}]
if {$setup_broken || [sta::worst_slack_cmd min] < 0} {
  set slvt [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt
  if {$route_setup_repair} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns \
      -max_utilization $max_utilization
  }
  if {$route_setup_repair && [sta::worst_slack_cmd max] < 0} {
    unset_dont_use $slvt
    set_dont_use $dont_use_cells
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns \
      -max_utilization $max_utilization
  }
  if {[info exists hold_delay_cells]} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
  }
  # A level that sets hold_setup_reserve keeps that much setup slack on
  # every path that a hold delay goes on: without it, the top's one hold
  # buffer at this stage went on axi_wready and cost its paths into the
  # crossing SRAMs' read enables and the W data registers 172 ps at SS
  # (run top-rt-2's global route).
  set reserve [expr {[info exists hold_setup_reserve] ? $hold_setup_reserve : 0}]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $reserve \
    -max_utilization $max_utilization
}
if {[info exists legalize_displacement]} {
  detailed_placement -max_displacement $legalize_displacement
} else {
  detailed_placement
}
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set log [utl::teeStringEnd]
if {[regexp {Total\s} $log]} {
  set overflow [overflow_in $log]
}
global_connect
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
# A locked cell that repair sized up in place overlaps its neighbour, and
# the stage stops here rather than route over it.
check_placement -verbose

tree_report 6_grt
set file [open $out/reports/6_grt.txt a]
puts $file ""
puts $file "global route overflow: $overflow"
close $file
puts "global route overflow: $overflow"

# Detailed route starts only from a global route without overflow, so a
# congested result is kept under another name.
if {$overflow > 0} {
  write_db $out/6_grt.overflow.odb
  error "global route overflow $overflow"
}
write_db $out/6_grt.odb
