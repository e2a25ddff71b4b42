source flow/common.tcl
source flow/report.tcl
set clock_tree_built 1
open_checkpoint $out/6_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# PIN LAYERS
# A level may move the pins that match a pattern to another horizontal
# layer before routing, each centred on that layer's nearest track, with its
# depth into the die kept.
if {[info exists route_pin_layers]} {
  set block [ord::get_db_block]
  foreach {pattern layer_name} $route_pin_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set half [expr {[$layer getWidth] / 2}]
    set moved 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x0 [$box xMin]
          set x1 [$box xMax]
          set center [expr {([$box yMin] + [$box yMax]) / 2}]
          set track [expr {$origin + round(double($center - $origin) / $step) * $step}]
          odb::dbBox_destroy $box
          odb::dbBox_create $bpin $layer $x0 [expr {$track - $half}] $x1 [expr {$track + $half}]
          incr moved
        }
      }
    }
    puts "pin layers: $moved pins of $pattern on $layer_name"
  }
}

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
