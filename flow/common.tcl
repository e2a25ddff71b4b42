source flow/platform.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set out build/$level
if {[info exists ::env(FLOW_OUT)]} {
  set out $::env(FLOW_OUT)
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
source $platform_dir/liberty_suppressions.tcl
# The FF and SS views of XOR, XNOR and HA cells list their arcs differently.
suppress_message STA 1111
# Three Vt libraries share one site.
suppress_message ODB 394

# VIEWS
# A typical-only view serves every corner. Each corner reads its own copy
# under its own library name, because a library name loads only once.
proc corner_copy {lib corner} {
  set copy $::out/kit/[file rootname [file tail $lib]]_$corner.lib
  if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
    file mkdir [file dirname $copy]
    set in [open $lib]
    set text [read $in]
    close $in
    regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text "library(\\1_$corner)" text
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
  }
  return $copy
}

proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach tag $::vt_tags {
      foreach lib [kit_libs $tag $corner] {
        read_liberty -corner $corner $lib
      }
    }
    foreach cell $::level_macros {
      read_liberty -corner $corner [corner_copy [macro_lib $cell] $corner]
    }
    # Placement reads a block's early views, the clock trees and later
    # stages its hand-off views, whose clock pins carry the block's tree.
    foreach block $::blocks {
      set views build/$block
      if {[info exists ::env(BLOCK_VIEWS)]} {
        set views build/$block/$::env(BLOCK_VIEWS)
      }
      read_liberty -corner $corner $views/${block}_$corner.lib
    }
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach tag $::vt_tags {
    read_lef [cell_lef $tag]
  }
  foreach cell $::level_macros {
    read_lef [macro_lef $cell]
  }
  foreach block $::blocks {
    read_lef build/$block/$block.lef
  }
}

proc open_netlist {netlist} {
  read_physical
  read_libraries
  read_verilog $netlist
  link_design $::top
  finish_open
}

proc open_checkpoint {db} {
  read_db $db
  read_libraries
  finish_open
}

proc finish_open {} {
  read_sdc constraints/$::level\_func.sdc
  set_kit_rc
  set_dont_use $::dont_use_cells
}

# STAGE REPORTS
# Setup at SS per capture clock, area and cell mix, written beside the checkpoint.
proc clock_slacks {} {
  set result {}
  foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 1000000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $result $name]} {
      dict set result $name [list $slack 0.0 0 0]
    }
    lassign [dict get $result $name] worst total failing endpoints
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    incr endpoints
    dict set result $name [list $worst $total $failing $endpoints]
  }
  return $result
}

proc cell_mix {} {
  set kinds {}
  set vts {}
  set logic 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict incr kinds macro
      continue
    }
    switch -glob $master {
      TAPCELL* { dict incr kinds tap; continue }
      FILL* - DECAP* { dict incr kinds fill; continue }
      SDF* { set kind scan_flop }
      DFF* { set kind flop }
      ICG* { set kind clock_gate }
      BUF* - HB* { set kind buffer }
      INV* - CKINV* { set kind inverter }
      TIE* { set kind tie }
      default { set kind logic }
    }
    dict incr kinds $kind
    incr logic
    regexp {_75t_([A-Z]+)$} $master -> vt
    dict incr vts $vt
  }
  return [list $kinds $vts $logic]
}

proc stage_report {stage} {
  set file [open $::out/reports/$stage.txt w]
  puts $file "$::level $stage"
  puts $file ""
  puts $file "setup at SS (ps), 5% derate and clock uncertainty included"
  puts $file [format "%-12s %10s %12s %9s %10s" clock WNS TNS failing endpoints]
  dict for {clock figures} [clock_slacks] {
    lassign $figures worst total failing endpoints
    puts $file [format "%-12s %10.1f %12.1f %9d %10d" $clock $worst $total $failing $endpoints]
  }
  puts $file ""
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set std_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set std_area [expr {$std_area + $area}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($units * $units)}]
  }
  puts $file [format "core area %.0f um2, row area %.0f um2" \
    [expr {[$core area] / double($units * $units)}] $row_area]
  puts $file [format "standard cells %.0f um2, macros %.0f um2" $std_area $macro_area]
  if {$row_area > 0} {
    puts $file [format "utilization of rows %.1f%%" [expr {100.0 * $std_area / $row_area}]]
  }
  puts $file ""
  lassign [cell_mix] kinds vts logic
  puts $file "cells by kind"
  dict for {kind count} $kinds {
    puts $file [format "  %-12s %7d" $kind $count]
  }
  puts $file "cells by Vt (taps and fill aside)"
  dict for {vt count} $vts {
    puts $file [format "  %-12s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($logic, 1)}]]
  }
  close $file

  report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $::out/reports/$stage.paths.txt
  puts [exec cat $::out/reports/$stage.txt]
}

# OUTLINE
# Die width and height in um, and for an L the notch's inner corner.
proc die_outline {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set xs {}
  set ys {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend xs [$point getX]
    lappend ys [$point getY]
  }
  set width [tcl::mathfunc::max {*}$xs]
  set height [tcl::mathfunc::max {*}$ys]
  set outline [dict create width [expr {$width / double($units)}] height [expr {$height / double($units)}] \
                 notch_x {} notch_y {}]
  foreach x $xs y $ys {
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
      dict set outline notch_x [expr {$x / double($units)}]
      dict set outline notch_y [expr {$y / double($units)}]
    }
  }
  return $outline
}
