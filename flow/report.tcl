# ECHO A REPORT
# OpenROAD's stdout channel repeats a few bytes at the 4 KiB mark of a single
# long write, so a report goes to the log one line at a time.
proc echo_report {path} {
  set file [open $path]
  foreach line [split [string trimright [read $file] \n] \n] {
    puts $line
  }
  close $file
}

# SLACK BY CLOCK
# Worst slack, total negative slack and failing endpoints per capture clock,
# for one delay type (max or min) at one corner
proc slack_by_clock {delay corner} {
  set result {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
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

# CLOCK ARRIVAL
# Arrival at each register clock pin is the mean of its early and late
# latency, the same measure that the port budgets count from, so the 5%
# derate does not widen the spread.
proc clock_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend arrivals [list $clock $corner] [expr {$seconds * 1e12}]
      }
    }
  }
  return $arrivals
}

proc clock_lines {} {
  set lines [list [format "%-10s %-6s %7s %9s %9s %9s %9s" clock corner sinks "min (ps)" "mean (ps)" \
                     "max (ps)" "skew (ps)"]]
  dict for {key values} [clock_arrivals] {
    lassign $key clock corner
    set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] \
                       $low $mean $high [expr {$high - $low}]]
  }
  return $lines
}

# STAGE REPORT AFTER THE TREE
# The placement report (setup at SS, area, cells), then setup and hold at
# both corners, and the arrival of each clock at its registers.
proc tree_report {stage} {
  stage_report $stage
  set file [open $::out/reports/$stage.txt a]

  # Fillers count in the placement report's area, so the cells are summed
  # again without them.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match FILLER* [$master getName]]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($units * $units)}]
    }
  }
  set core [expr {[[$block getCoreArea] area] / double($units * $units)}]
  puts $file ""
  puts $file [format "cells without fillers %.0f um2, %.1f%% of the core" $area [expr {100.0 * $area / $core}]]
  foreach {check delay} {setup max hold min} {
    foreach corner $::corners {
      puts $file ""
      puts $file "$check at $corner (ps)"
      puts $file [format "%-12s %10s %12s %9s %10s" clock WNS TNS failing endpoints]
      dict for {clock figures} [slack_by_clock $delay $corner] {
        lassign $figures worst total failing endpoints
        puts $file [format "%-12s %10.1f %12.1f %9d %10d" $clock $worst $total $failing $endpoints]
      }
    }
  }
  puts $file ""
  puts $file "clock arrival at the registers, from the clock pin"
  puts $file [join [clock_lines] \n]
  close $file
  report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $::out/reports/$stage.hold.txt
  report_clock_skew -setup -digits 1 > $::out/reports/$stage.skew.txt
  report_clock_skew -hold -digits 1 >> $::out/reports/$stage.skew.txt
  echo_report $::out/reports/$stage.txt
}

# SLACK OF ONE MODE
# For a session that read another mode's constraints
proc mode_report {report mode} {
  set name $::out/reports/$report.txt
  set file [open $name w]
  puts $file "$::level $report, mode $mode"
  foreach {check delay} {setup max hold min} {
    foreach corner $::corners {
      dict for {clock figures} [slack_by_clock $delay $corner] {
        puts $file [format "%-6s %-3s %-10s WNS %8.1f TNS %10.1f failing %d of %d" $check $corner $clock {*}$figures]
      }
    }
  }
  close $file
  echo_report $name
}
