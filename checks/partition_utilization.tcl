set port_db $::env(PORT_DB)
set top_db $::env(TOP_DB)
set report_name build/checks/partition_utilization.txt
set utilization_max 58.0
set channel_max 10.0
file mkdir build/checks
set report [open $report_name w]

proc note {text} {
  puts $::report $text
  puts $text
}

proc open_block {file} {
  if {![file exists $file]} {
    error "no database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$file holds no design"
  }
  return [$chip getBlock]
}

if {[catch {
  # UTILIZATION
  # Cell area over the core. Taps count, as in the sign-off placement
  # figure; fillers and decaps do not, because they only take what is left.
  set block [open_block $port_db]
  if {[$block getName] ne "ltc_port"} {
    error "$port_db holds [$block getName], not ltc_port"
  }
  set units [$block getDbUnitsPerMicron]
  set area [dict create logic 0.0 tap 0.0 fill 0.0]
  set counts [dict create logic 0 tap 0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      error "[$inst getName] is a macro, which the partition does not have"
    }
    switch -glob [$master getName] {
      TAPCELL* { set kind tap }
      FILLER* - DECAP* { set kind fill }
      default { set kind logic }
    }
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * double([$master getHeight]) / ($units * $units)}]
    dict incr counts $kind
  }
  set core [expr {[[$block getCoreArea] area] / double($units * $units)}]
  if {$core <= 0} {
    error "$port_db has no core area"
  }
  set cells [expr {[dict get $area logic] + [dict get $area tap]}]
  set utilization [expr {100.0 * $cells / $core}]
  note "partition utilization from $port_db"
  note [format "core                      %9.1f um2" $core]
  note [format "cells without taps        %9.1f um2  %6d cells  %5.1f%%" [dict get $area logic] [dict get $counts logic] \
          [expr {100.0 * [dict get $area logic] / $core}]]
  note [format "taps                      %9.1f um2  %6d cells" [dict get $area tap] [dict get $counts tap]]
  note [format "fillers and decaps        %9.1f um2  %6d cells, not counted" [dict get $area fill] [dict get $counts fill]]
  note [format "utilization, taps in      %9.1f%%  at most %.0f%%" $utilization $utilization_max]

  # CHANNELS
  # Gaps between neighbouring partitions in the top's row, west to east
  set block [open_block $top_db]
  set units [$block getDbUnitsPerMicron]
  set boxes {}
  for {set port 0} {$port < 8} {incr port} {
    set inst [$block findInst u_port$port]
    if {$inst eq "NULL"} {
      error "$top_db has no u_port$port"
    }
    if {![$inst isPlaced]} {
      error "u_port$port is not placed in $top_db"
    }
    lappend boxes [$inst getBBox]
  }
  note ""
  note "channels between partitions from $top_db"
  set widths {}
  for {set port 1} {$port < 8} {incr port} {
    set west [lindex $boxes [expr {$port - 1}]]
    set east [lindex $boxes $port]
    set width [expr {([$east xMin] - [$west xMax]) / double($units)}]
    lappend widths $width
    note [format "u_port%d to u_port%d %8.3f um" [expr {$port - 1}] $port $width]
  }
  set narrowest [tcl::mathfunc::min {*}$widths]
  set widest [tcl::mathfunc::max {*}$widths]
  note [format "channels %.3f to %.3f um, at most %.0f" $narrowest $widest $channel_max]

  # VERDICT
  set ok [expr {$utilization <= $utilization_max && $narrowest > 0 && $widest <= $channel_max}]
  set verdict [format "%s  partition-utilization: ltc_port %.1f%% of the core with taps (at most %.0f%%), channels %.3f to %.3f um (at most %.0f)" \
                 [expr {$ok ? "PASS" : "FAIL"}] $utilization $utilization_max $narrowest $widest $channel_max]
} message]} {
  set ok 0
  set verdict "FAIL  partition-utilization: check could not run: $message"
}
note ""
note $verdict
close $report
exit [expr {$ok ? 0 : 1}]
