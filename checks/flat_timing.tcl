source flow/platform.tcl
suppress_msg 1111 1212

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set report_name $::env(FLAT_REPORT)

# LIBRARIES
# One corner a session. The SRAMs have a typical view only, which every
# corner reads.
define_corners $corner
foreach tag $vt_tags {
  foreach lib [kit_libs $tag $corner] {
    read_liberty $lib
  }
}
foreach cell $macro_cells {
  read_liberty [macro_lib $cell]
}

# NETLISTS
# The partition's own netlist stands in for every u_port instance, so no
# partition Liberty is read.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# CONSTRAINTS AND PARASITICS
# The SDC comes first, as in the flow's final stage, so that its loads are
# timed with the parasitics read after it.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
# In mode shift the SDC holds scan_en at 1, which holds every clock gate's
# SE, and OpenSTA passes no rising edge through an ICG whose SE is held: the
# registers behind the gates would go untimed (10,455 scan_core endpoints of
# 142,341 on the routed top). The constant moves to the scan flops' SE pins,
# and the gates' SE pins stay free.
if {$mode eq "shift" && [llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
                      -filter "direction == input && name == SE"]
  if {[llength $scan_enables] == 0} {
    error "flat timing: no scan flop SE pins found"
  }
  set_case_analysis 1 $scan_enables
}
# PARTITION CROSSINGS
# Sign-off times the top with the partition's Liberty view, so the top's
# shift constraints name no pin inside a partition. The partition's own
# crossing exceptions of mode shift are applied to each instance here, as
# its constraints write them. In mode func the top's exceptions between
# clocks already cover the crossings inside the partitions.
set crossings {}
if {$top eq "ltc_top" && $mode eq "shift"} {
  set partition_sdc [string map {ltc_top ltc_port} $::env(FLAT_SDC)]
  set file [open $partition_sdc]
  set text [read $file]
  close $file
  if {![regexp {\n# CROSSINGS\n(.*?)(?:\n# [A-Z][A-Z ]+\n|$)} $text -> crossings]} {
    error "flat timing: $partition_sdc has no CROSSINGS section"
  }
  if {![regexp {set_false_path|set_max_delay|set_multicycle_path} $crossings]} {
    error "flat timing: the CROSSINGS section of $partition_sdc holds no exception"
  }
  foreach instance [get_cells u_port*] {
    current_instance $instance
    eval $crossings
    current_instance
  }
}
set spef_lines {}
foreach entry $::env(FLAT_SPEF) {
  lassign [split $entry =] instance file
  if {$instance eq "top"} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
  lappend spef_lines [format "parasitics %-8s %s" $instance $file]
}

set report [open $report_name w]
puts $report "flat timing $top, mode $mode, corner $corner"
foreach netlist $::env(FLAT_NETLISTS) {
  puts $report "netlist $netlist"
}
puts $report "constraints $::env(FLAT_SDC)"
if {$crossings ne ""} {
  puts $report "crossing exceptions of $partition_sdc on every u_port instance"
}
if {![llength $spef_lines]} {
  puts $report "parasitics none"
}
puts $report [join $spef_lines \n]
puts $report [format "instances %d" [llength [get_cells -hierarchical *]]]

# ANNOTATION
# Nets that no SPEF covers are timed as ideal wires.
with_output_to_variable annotation {
  report_parasitic_annotation
}
puts $report [string trim $annotation]

# SLACK BY CLOCK
# Worst slack, total negative slack and failing endpoints per capture clock.
# sta gives an unclocked endpoint the clock NULL.
proc slack_by_clock {delay corner} {
  set result {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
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

foreach {check delay} {setup max hold min} {
  puts $report ""
  puts $report "$check at $corner (ps)"
  puts $report [format "%-12s %10s %12s %9s %10s" clock WNS TNS failing endpoints]
  dict for {clock figures} [slack_by_clock $delay $corner] {
    lassign $figures worst total failing endpoints
    puts $report [format "%-12s %10.1f %12.1f %9d %10d" $clock $worst $total $failing $endpoints]
  }
}
puts $report ""
puts $report "worst paths"
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report_name
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report_name

# CLOCK ARRIVALS
# Early and late arrival of the active edge at every register clock pin, in
# ps from the clock's source pin. Clock gates drive a clock and are left out.
if {[info exists ::env(FLAT_ARRIVALS)] && $::env(FLAT_ARRIVALS) ne ""} {
  set arrivals [open $::env(FLAT_ARRIVALS) w]
  puts $arrivals "# pin clock early_ps late_ps, flat $top, mode $mode, corner $corner"
  puts $arrivals "# from $::env(FLAT_INPUTS)"
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set found {}
    foreach side {min max} {
      dict for {key seconds} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key clock key_corner source_edge
        if {$source_edge eq "rise"} {
          dict set found $clock $side [expr {$seconds * 1e12}]
        }
      }
    }
    dict for {clock sides} $found {
      if {[dict size $sides] == 2} {
        puts $arrivals [format "%s %s %.2f %.2f" [get_full_name $pin] $clock [dict get $sides min] [dict get $sides max]]
      }
    }
  }
  close $arrivals
}
puts "flat timing session done"
