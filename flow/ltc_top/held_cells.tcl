# SPINE REGISTERS
# The registers on each partition's north pins are placed in the spine right
# above their pins, so that the partition's port budgets hold, and are held
# there while the rest is placed around them. Those that drive the partition's
# inputs count too: left free, port 7's read data return stood beside the
# window bank, on the northwest region's free tree, and its hop to the pin
# missed setup by 78 ps (top-cts-7).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# free sites of each row inside the spine band, as lists of {x_min x_max} in DBU
proc band_rows {y0 y1} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
    }
  }
  return [lsort -integer -index 0 $rows]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ltc_port"} {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr {[$box yMax] + round($macro_halo * $units)}]
  set rows [band_rows $y0 [expr {$y0 + round($spine_height / 3.0 * $units)}]]
  set next_free {}
  set blocked {}
  foreach row $rows {
    dict set next_free [lindex $row 0] [lindex $row 1]
    dict set blocked [lindex $row 0] {}
  }
  # taps, end caps and locked clock cells already in the band
  foreach other [$block getInsts] {
    if {![$other isFixed] || [[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[dict exists $blocked [$other_box yMin]]} {
      dict lappend blocked [$other_box yMin] [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getBBox] yMax] < [$box yMax]} {
      continue
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    # A register that drives an input pin does so through the inverter that
    # the scan swap put after its QN, so an inverter on the pin's net is
    # followed back to the register behind it.
    set candidates {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lappend candidates $other
      set driver [$other getInst]
      if {[regexp {^INV} [[$driver getMaster] getName]] && [$other isOutputSignal]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            foreach behind [[$input getNet] getITerms] {
              if {[[$behind getMTerm] getName] eq "QN"} {
                lappend candidates $behind
              }
            }
          }
        }
      }
    }
    foreach other $candidates {
      set flop [$other getInst]
      set master [[$flop getMaster] getName]
      if {[[$other getMTerm] getName] in {D QN} && [regexp {^(SDF|DFF)} $master]
          && [$flop getPlacementStatus] ne "LOCKED" && $flop ni $registers} {
        lappend registers $flop
        dict set pin_of $flop $pin_x
      }
    }
  }

  # Left to right by pin, each register in the lowest row with room near its pin.
  set registers [lsort -command {apply {{a b} {expr {[dict get $::pin_of $a] - [dict get $::pin_of $b]}}}} $registers]
  foreach flop $registers {
    set width [[$flop getMaster] getWidth]
    set target [dict get $pin_of $flop]
    set done 0
    foreach row $rows {
      lassign $row y x_min x_max spacing orient
      set x [dict get $next_free $y]
      set x [expr {max($x, $x_min + (($target - $width / 2 - $x_min) / $spacing) * $spacing)}]
      foreach interval [lsort -integer -index 0 [dict get $blocked $y]] {
        lassign $interval b0 b1
        if {$x < $b1 && $x + $width > $b0} {
          set x [expr {$x_min + (($b1 - $x_min + $spacing - 1) / $spacing) * $spacing}]
        }
      }
      if {$x + $width <= $x_max && $x - $target < 2 * $units} {
        $flop setOrient $orient
        $flop setLocation $x $y
        $flop setPlacementStatus LOCKED
        dict set next_free $y [expr {$x + $width}]
        lappend held $flop
        set done 1
        break
      }
    }
    if {!$done} {
      error "no room in the spine band for [$flop getName]"
    }
  }
  puts "[$inst getName]: [llength $registers] pin registers held in the spine"
}

# MERGE INPUT REGISTERS
# The spine's second record stage (each port's merge_valid, merge_data and
# merge_lost registers) feeds the merge, which plans its lanes from those
# valid bits in the same cycle. Left free, the placer put that stage halfway
# along the hop from the eastern ports and spread the merge's lane logic
# after it (run top-gpl-2). The stage is therefore placed as a band at the
# foot of the northwest region, between the window columns and the crossing
# SRAMs, and held there while the merge is placed around it. The band is
# bit-sliced: each column holds the sixteen registers (eight ports, two
# records) of one record bit, which a lane selects among, one slot in every
# two left free for the merge's own cells. The valid bits and record counts
# come first.
set window_east {}
set crossing_west {}
set sram_foot {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeregfile_128x64 fakeregfile_64x64}} {
    continue
  }
  set box [$inst getBBox]
  if {$master eq "fakeregfile_128x64"} {
    set window_east [expr {$window_east eq "" ? [$box xMax] : max($window_east, [$box xMax])}]
  } else {
    set crossing_west [expr {$crossing_west eq "" ? [$box xMin] : min($crossing_west, [$box xMin])}]
  }
  set sram_foot [expr {$sram_foot eq "" ? [$box yMin] : min($sram_foot, [$box yMin])}]
}
if {$window_east eq "" || $crossing_west eq ""} {
  error "merge input band: window or crossing SRAMs not found"
}

# registers by record bit, then port, then record
set inputs {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_spine(\d)\.merge_data\[(\d+)\]} $name -> port bit]} {
    lappend inputs [list [expr {$bit % 128}] $port [expr {$bit / 128}] $inst]
  } elseif {[regexp {^u_spine(\d)\.merge_valid\[(\d+)\]} $name -> port record]} {
    lappend inputs [list -1 $port $record $inst]
  } elseif {[regexp {^u_spine(\d)\.(?:merge_lost|stage2_lost_q)\[(\d+)\]} $name -> port bit]} {
    lappend inputs [list -1 $port [expr {$bit / 16}] $inst]
  }
}
set inputs [lsort -integer -index 2 $inputs]
set inputs [lsort -integer -index 1 $inputs]
set inputs [lsort -integer -index 0 $inputs]
if {[llength $inputs] < 16 * 64} {
  error "merge input band: found only [llength $inputs] spine output registers"
}

set x0 [expr {$window_east + round($merge_input_margin * $units)}]
set x1 [expr {$crossing_west - round($merge_input_margin * $units)}]
set width 0
foreach entry $inputs {
  set width [expr {max($width, [[[lindex $entry 3] getMaster] getWidth])}]
}
set pitch [expr {2 * $width}]
set columns [expr {($x1 - $x0) / $pitch}]
# Rows are cut around the macros: take the pieces that span the band.
set rows_needed [expr {int(ceil([llength $inputs] / double($columns))) + 8}]
set rows {}
foreach row [band_rows $sram_foot [expr {$sram_foot + 100 * $units}]] {
  if {[lindex $row 1] <= $x0 && [lindex $row 2] >= $x1} {
    lappend rows $row
  }
}
set rows [lrange $rows 0 [expr {$rows_needed - 1}]]
if {[llength $rows] < $rows_needed} {
  error "merge input band: [llength $rows] rows span the band, $rows_needed needed"
}
set blocked {}
foreach row $rows {
  dict set blocked [lindex $row 0] {}
}
foreach other [$block getInsts] {
  if {![$other isFixed] || [[$other getMaster] isBlock]} {
    continue
  }
  set other_box [$other getBBox]
  if {[dict exists $blocked [$other_box yMin]]} {
    dict lappend blocked [$other_box yMin] [list [$other_box xMin] [$other_box xMax]]
  }
}
# Free slots, column by column from the west
set slots {}
for {set column 0} {$column < $columns} {incr column} {
  foreach row $rows {
    lassign $row y x_min x_max spacing orient
    set x [expr {$x_min + (($x0 + $column * $pitch - $x_min) / $spacing) * $spacing}]
    set free [expr {$x >= $x_min && $x + $width <= $x_max}]
    foreach interval [dict get $blocked $y] {
      lassign $interval b0 b1
      if {$x < $b1 && $x + $width > $b0} {
        set free 0
      }
    }
    if {$free} {
      lappend slots [list $x $y $orient]
    }
  }
}

# The valid bits feed the lane plan, which the placer puts above the
# band's middle, so they take the slots nearest the middle of its top row.
set middle_x [expr {($x0 + $x1) / 2}]
set top_y [lindex $rows end 0]
set order {}
foreach slot $slots index [lsearch -all $slots *] {
  lassign $slot x y
  lappend order [list $index [expr {abs($x - $middle_x) + 4 * abs($top_y - $y)}]]
}
set near [lmap item [lrange [lsort -integer -index 1 $order] 0 15] {lindex $item 0}]
set valids {}
set others {}
foreach entry $inputs {
  if {[string match {*merge_valid*} [[lindex $entry 3] getName]]} {
    lappend valids [lindex $entry 3]
  } else {
    lappend others [lindex $entry 3]
  }
}
set valid_slots [lmap index $near {lindex $slots $index}]
set other_slots {}
foreach slot $slots index [lsearch -all $slots *] {
  if {$index ni $near} {
    lappend other_slots $slot
  }
}
set placed 0
foreach flops [list $valids $others] flop_slots [list $valid_slots $other_slots] {
  foreach flop $flops slot [lrange $flop_slots 0 [expr {[llength $flops] - 1}]] {
    if {$flop eq "" || $slot eq ""} {
      continue
    }
    lassign $slot x y orient
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus LOCKED
    lappend held $flop
    incr placed
  }
}
if {$placed < [llength $inputs]} {
  error "merge input band: placed $placed of [llength $inputs] registers"
}
puts [format "merge input band: %d registers in %d columns from x %.1f to %.1f um, y %.1f to %.1f um" \
  $placed $columns [expr {$x0 / double($units)}] [expr {$x1 / double($units)}] \
  [expr {$sram_foot / double($units)}] [expr {[lindex $rows end 0] / double($units) + 0.27}]]

# GATE ENABLE TERMS
# Each gate's enable register stands beside its gate. For the partition
# gates, which stand far from the configuration registers, the few gates
# that form its next state (the OR of the port's terms) join the spine
# registers of those terms there. Left free, the placer pulled them towards
# the configuration registers at the west edge, so the path from a partition's
# busy register to its own gate crossed the die twice (-249.5 ps for port 7
# in run top-pl-5). The cone is followed from the register's D pin back to
# registers, ports and ties, and placed in the free sites nearest the register.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc enable_register {gate} {
  set inst [driver_of [[$gate findITerm ENA] getNet]]
  while {$inst ne "" && ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$inst eq ""} {
    error "no enable register for [$gate getName]"
  }
  return $inst
}

proc logic_cone {register limit} {
  set cone {}
  set nets [list [[$register findITerm D] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set cell [driver_of $net]
    if {$cell eq "" || $cell in $cone || [$cell isFixed]} {
      continue
    }
    set master [[$cell getMaster] getName]
    if {[regexp {^(SDF|DFF|TIE|ICG)} $master]} {
      continue
    }
    lappend cone $cell
    if {[llength $cone] > $limit} {
      error "enable cone of [$register getName] has more than $limit cells"
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  # Only cells that serve this register alone move: a shared one, such as
  # an inverted reset, stays where the placer puts it.
  set changed 1
  while {$changed} {
    set changed 0
    foreach cell $cone {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {$other ne $cell && $other ne $register && $other ni $cone} {
            set cone [lsearch -all -inline -not -exact $cone $cell]
            set changed 1
            break
          }
        }
      }
    }
  }
  return $cone
}

# rows and the intervals that fixed cells take in each
set all_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend all_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The free site nearest (x, y) within reach um, taken once given
proc nearest_site {x y width reach} {
  set best {}
  set best_distance [expr {$reach * $::units}]
  foreach row $::all_rows {
    lassign $row row_y x_min x_max spacing orient
    if {abs($row_y - $y) >= $best_distance} {
      continue
    }
    set intervals [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
    for {set step 0} {$step * $spacing < $best_distance} {incr step} {
      foreach sign {1 -1} {
        set site_x [expr {$x_min + (($x - $x_min) / $spacing + $sign * $step) * $spacing}]
        set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
        if {$distance >= $best_distance || $site_x < $x_min || $site_x + $width > $x_max} {
          continue
        }
        set free 1
        foreach interval $intervals {
          if {$site_x < [lindex $interval 1] && $site_x + $width > [lindex $interval 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $site_x $row_y $orient]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free site within $reach um of [expr {$x / double($::units)}] [expr {$y / double($::units)}]"
  }
  lassign $best site_x row_y
  dict lappend ::taken $row_y [list $site_x [expr {$site_x + $width}]]
  return $best
}

# The port's own term registers (the reset and hold-off counters, the
# enable copy and the pclk reset synchronizer) join them. Left free, they
# followed the configuration registers into the northwest region, and the
# link term ran from the spine there and back to the gate (-293 ps for
# port 7, run top-pl-8).
proc term_registers {port} {
  set prefix "u_gate_control.g_port\\\[$port\\\]."
  set found {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no term registers of port $port"
  }
  return $found
}

set cone_cells 0
set term_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || ![regexp {^u_gate_port(\d)\.} [$gate getName] -> port]} {
    continue
  }
  set register [enable_register $gate]
  lassign [$register getLocation] x y
  foreach cell [logic_cone $register 40] {
    lassign [nearest_site $x $y [[$cell getMaster] getWidth] 20] site_x site_y orient
    $cell setOrient $orient
    $cell setLocation $site_x $site_y
    $cell setPlacementStatus LOCKED
    lappend held $cell
    incr cone_cells
  }
  foreach cell [term_registers $port] {
    if {[$cell getPlacementStatus] eq "LOCKED"} {
      continue
    }
    lassign [nearest_site $x $y [[$cell getMaster] getWidth] 30] site_x site_y orient
    $cell setOrient $orient
    $cell setLocation $site_x $site_y
    $cell setPlacementStatus LOCKED
    lappend held $cell
    incr term_count
  }
}
puts "gate enable terms: $cone_cells cells and $term_count term registers held beside their enable registers"

# WINDOW READ DATA REGISTERS
# Each window's read data register and its bank select stand on the pin
# side of its two banks, between them. Left free, the placer pulled them
# towards the port's spine registers, one window's up to 600 um away, so the
# SRAM's clock-to-output took the long hop and the window gate's line ran
# after its registers (1.0 ns of insertion on the window 6 tree, run top-fp-1).
set window_count 0
foreach bank0 [$block getInsts] {
  if {![regexp {^u_window(\d)\.u_bank0\.u_ram$} [string map {\\ {}} [$bank0 getName]] -> port]} {
    continue
  }
  set bank1 [$block findInst "u_window$port.u_bank1.u_ram"]
  set box0 [$bank0 getBBox]
  set box1 [$bank1 getBBox]
  set step [expr {round(($sram_channel / 4) * $units)}]
  if {[$bank0 getOrient] eq "R0"} {
    set x [expr {[$box0 xMin] - round($macro_halo * $units) - $step}]
  } else {
    set x [expr {[$box0 xMax] + round($macro_halo * $units) + $step}]
  }
  set y [expr {([$box0 yMax] + [$box1 yMin]) / 2}]
  set registers {}
  foreach iterm [$bank0 getITerms] {
    if {![string match rdata_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set mux [$load getInst]
      if {$mux eq $bank0 || ![$load isInputSignal]} {
        continue
      }
      foreach mux_pin [$mux getITerms] {
        if {![$mux_pin isOutputSignal] || [$mux_pin getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$mux_pin getNet] getITerms] {
          set flop [$sink getInst]
          if {[[$sink getMTerm] getName] eq "D" && [regexp {^(SDF|DFF)} [[$flop getMaster] getName]]
              && $flop ni $registers} {
            lappend registers $flop
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string first "u_window$port.select_q" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend registers $inst
    }
  }
  if {[llength $registers] < 64} {
    error "window $port: found [llength $registers] read data registers"
  }
  foreach flop $registers {
    if {[$flop getPlacementStatus] eq "LOCKED"} {
      continue
    }
    lassign [nearest_site $x $y [[$flop getMaster] getWidth] 20] site_x site_y orient
    $flop setOrient $orient
    $flop setLocation $site_x $site_y
    $flop setPlacementStatus LOCKED
    lappend held $flop
    incr window_count
  }
}
puts "window read data: $window_count registers held beside their banks"
