# Root muxes, regional gates and their enable registers are placed by hand
# and locked: the trunk and the gate windows are planned around them.

# Fixed cells by row, so that locked cells keep clear of taps and of each other
set fixed_by_row {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Lock a cell on the free legal site nearest to (x, y) um, looking east.
proc place_locked {inst x y} {
  set dbu_x [expr {round($x * $::units)}]
  set dbu_y [expr {round($y * $::units)}]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 1e12
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$dbu_x < [$box xMin] || $dbu_x > [$box xMax] - $width} {
      continue
    }
    set distance [expr {abs([$box yMin] - $dbu_y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row for [$inst getName] near $x $y"
  }
  set box [$best getBBox]
  set row_y [$box yMin]
  set site_width [$best getSpacing]
  set site_x [expr {[$box xMin] + (($dbu_x - [$box xMin]) / $site_width) * $site_width}]
  set taken [expr {[dict exists $::fixed_by_row $row_y] ? [dict get $::fixed_by_row $row_y] : {}}]
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval x0 x1
    if {$site_x < $x1 && $site_x + $width > $x0} {
      set site_x [expr {[$box xMin] + (($x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    }
  }
  if {$site_x + $width > [$box xMax]} {
    error "no free site for [$inst getName] near $x $y"
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus LOCKED
  dict lappend ::fixed_by_row $row_y [list $site_x [expr {$site_x + $width}]]
  return [expr {$site_x + $width}]
}

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name is missing"
  }
  return $inst
}

# The register that drives a gate's enable. ASAP7 flops have QN only, so an
# inverter may stand between; it is placed with them.
proc enable_cells {gate} {
  set cells {}
  set net [[$gate findITerm ENA] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    lappend cells $driver
    if {[string match DFF* $master] || [string match SDF* $master]} {
      return $cells
    }
    if {![string match INV* $master] || [llength $cells] > 1} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "[$gate getName] enable is not a register: [lmap cell $cells {$cell getName}]"
}

proc place_mux {name x y} {
  set x [place_locked [find_cell $name.u_select_inv] $x $y]
  place_locked [find_cell $name.u_and_or] [expr {$x / double($::units) + 0.108}] $y
}

# The register goes next to the gate and its inverter last in the row,
# because repair may size the inverter up, and a locked cell cannot grow
# into a locked neighbour.
proc place_gate {name x y} {
  set gate [find_cell $name.u_icg]
  set x [place_locked $gate $x $y]
  foreach cell [lreverse [enable_cells $gate]] {
    set x [place_locked $cell [expr {$x / double($::units) + 0.108}] $y]
  }
}

proc pin_center {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_center {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# core_clk and mem_clk roots at their pins
lassign [port_center core_clk] x y
place_mux u_mux_core [expr {$core_margin + 1.0}] $y
lassign [port_center mem_clk] x y
place_mux u_mux_mem $x [expr {$half_height - $core_margin - 1.0}]

# Partition gates within the trunk's reach stand above their partition's
# core_clk pin. Those beyond it stand one above the other at the trunk's
# east end and reach their partitions by gated lines, each on its own lane.
lassign [port_center core_clk] root_x root_y
set far 0
dict for {port inst} $partitions {
  lassign [pin_center $inst pclk] x y
  place_mux u_mux_pclk$port $x [expr {$core_margin + 0.54}]

  lassign [pin_center $inst core_clk] x y
  if {$x - $root_x <= $trunk_reach} {
    place_gate u_gate_port$port $x [expr {$y + $macro_halo + 0.54}]
  } else {
    place_gate u_gate_port$port [expr {$root_x + $trunk_reach}] \
      [expr {$root_y - $gate_row_offset - $far * $far_gate_pitch}]
    incr far
  }
}

# window gates in the channel beside each port's bank pair
dict for {key inst} $windows {
  lassign [split $key ,] port bank
  if {$bank != 0} {
    continue
  }
  set box [$inst getBBox]
  # Each gate stands on its column's pin side, in its own half of a shared
  # channel.
  if {[$inst getOrient] eq "R0"} {
    set x [expr {[microns [$box xMin]] - $sram_channel / 4 - 2.0}]
  } else {
    set x [expr {[microns [$box xMax]] + $sram_channel / 4}]
  }
  place_gate u_gate_window$port $x [microns [$box yMax]]
}

# merge gate between the window columns and the crossing SRAMs
set x [expr {([lindex $column_x 3] + $sram_width + $west_column) / 2}]
place_gate u_gate_merge $x [expr {$half_height + $spine_height / 2}]
