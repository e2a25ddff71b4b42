set share_max 35.0
set report_name build/checks/slvt_share.txt
file mkdir build/checks
set report [open $report_name w]

proc note {text} {
  puts $::report $text
  puts $text
}

# Standard cells by Vt in one database. Taps, fillers and decaps have no
# function and are left out, as in the flow's stage reports.
proc vt_counts {file level} {
  if {![file exists $file]} {
    error "no database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  if {[$db getChip] eq "NULL"} {
    error "$file holds no design"
  }
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    error "$file holds [$block getName], not $level"
  }
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] ||
        [string match DECAP* $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      error "[$inst getName] is a $name, of no known Vt"
    }
    dict incr counts $vt
  }
  return $counts
}

if {[catch {
  set ok 1
  set figures {}
  set totals [dict create L 0 R 0 SL 0]
  foreach {level file copies} [list ltc_port $::env(PORT_DB) 8 ltc_top $::env(TOP_DB) 1] {
    set counts [vt_counts $file $level]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    if {$cells == 0} {
      error "$file has no standard cells"
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    note [format "%-9s %7d cells  L %6d  R %6d  SL %6d  SLVT %5.1f%%  (%s)" $level $cells \
            [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $file]
    dict for {vt count} $counts {
      dict incr totals $vt [expr {$copies * $count}]
    }
    lappend figures [format "%s %.1f%%" $level $share]
    if {$share > $share_max} {
      set ok 0
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $totals]]
  set block_share [expr {100.0 * [dict get $totals SL] / $cells}]
  note [format "block     %7d cells, eight partitions and the top, SLVT %.1f%%" $cells $block_share]
  set verdict [format "%s  slvt-share: %s, block %.1f%% (each at most %.0f%%)" [expr {$ok ? "PASS" : "FAIL"}] \
                 [join $figures ", "] $block_share $share_max]
} message]} {
  set ok 0
  set verdict "FAIL  slvt-share: check could not run: $message"
}
note ""
note $verdict
close $report
exit [expr {$ok ? 0 : 1}]
