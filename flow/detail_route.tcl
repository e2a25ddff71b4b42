source flow/common.tcl
source flow/report.tcl
set clock_tree_built 1
open_checkpoint $out/6_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
set drc_report $out/reports/7_route.drc.rpt
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter $route_iterations \
  -verbose 1

# VIOLATIONS LEFT
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}

# The database is written first, because extraction drops the router's
# patches. Each corner reads the extracted file on its own.
write_db $out/7_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/7_route.spef
foreach corner $corners {
  read_spef -corner $corner $out/7_route.spef
}
tree_report 7_route
set file [open $out/reports/7_route.txt a]
puts $file ""
puts $file "router violations: $violations"
close $file
puts "router violations: $violations"
