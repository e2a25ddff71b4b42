# Bump locations: every bump pitch along each rail's own M9 and M8 straps,
# inside the L outline. The VDD and VSS rows are taken from different M8
# straps, so that the two rails' pads stand apart. A bump is a 16 um pad
# over one M9 strap of its rail, and it feeds each strap of its rail under
# the pad at five points whose squares of strap width stay under the pad.
set pad_size 16.0
set row_step [expr {round($bump_pitch / $m8_strap_pitch)}]
set column_step [expr {round($bump_pitch / $m9_strap_pitch)}]

proc strap_centers {net layer_name direction} {
  set centers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$direction eq "vertical"} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centers]
}

proc inside_outline {x y} {
  set units $::units
  if {$x < 0 || $y < 0 || $x > $::die_width * $units || $y > $::die_height * $units} {
    return 0
  }
  return [expr {$x < $::notch_x * $units || $y < $::half_height * $units}]
}

set bump_file [open $out/reports/3_pdn.bumps.toml w]
puts $bump_file "# Written by flow/ltc_top/bumps.tcl from $out/3_pdn.odb: M9 feed points, um"
set margin [expr {round($pad_size / 2 * $units)}]
set point_step [expr {($pad_size - $m9_strap_width) / 4}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rows {}
  set index 0
  foreach y [strap_centers $net M8 horizontal] {
    if {$index % $row_step == [dict get $bump_row_phase $net_name]} {
      lappend rows $y
    }
    incr index
  }
  set straps [strap_centers $net M9 vertical]
  set columns {}
  set index 0
  foreach x $straps {
    if {$index % $column_step == [dict get $bump_column_phase $net_name]} {
      lappend columns $x
    }
    incr index
  }
  set points {}
  set bumps 0
  set reach [expr {($pad_size - $m9_strap_width) / 2 * $units}]
  foreach x $columns {
    set fed [lmap strap $straps {expr {abs($strap - $x) <= $reach ? $strap : [continue]}}]
    foreach y $rows {
      if {![inside_outline [expr {$x - $margin}] [expr {$y - $margin}]] ||
          ![inside_outline [expr {$x + $margin}] [expr {$y + $margin}]] ||
          ![inside_outline [expr {$x - $margin}] [expr {$y + $margin}]] ||
          ![inside_outline [expr {$x + $margin}] [expr {$y - $margin}]]} {
        continue
      }
      incr bumps
      foreach strap $fed {
        foreach step {-2 -1 0 1 2} {
          set point_y [expr {$y + $step * $point_step * $units}]
          lappend points [format {["M9", %.3f, %.3f]} [expr {$strap / double($units)}] \
                            [expr {$point_y / double($units)}]]
        }
      }
    }
  }
  if {$bumps == 0} {
    close $bump_file
    error "bumps: no bump on $net_name"
  }
  puts $bump_file "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "bumps on $net_name: $bumps, each on [llength $fed] M9 straps"
}
close $bump_file
