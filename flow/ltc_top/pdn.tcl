source flow/common.tcl
open_checkpoint $out/2_floorplan.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set outline [die_outline]
set die_width [dict get $outline width]
set die_height [dict get $outline height]
set notch_x [dict get $outline notch_x]
set half_height [dict get $outline notch_y]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# VDD and VSS straps alternate on every layer. The bumps stand on every
# second M9 strap of their rail.
define_pdn_grid -name core -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
  -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] \
  -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the via arrays inside the kit's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Their supply pins are M6 straps, met by the top's M7 straps.
define_pdn_grid -name partitions -macro -cells ltc_port -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMS
# Supply pins run across on M4 in pairs every 1.536 um. The M5 straps over
# each SRAM meet them, and the M6 and M7 straps above carry the current up
# to the M8 mesh. One M5 strap of each rail stands beside the middle of the
# macro, because the drop analysis takes each pin's current there.
define_pdn_grid -name srams -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
set sram_width [expr {[[[ord::get_db] findMaster [lindex $level_macros 0]] getWidth] / double($units)}]
set sram_m5_spacing [expr {$sram_m5_pitch / 2 - $sram_m5_width}]
set sram_m5_offset [expr {$sram_width / 2 - $sram_m5_pitch / 4 - $sram_m5_pitch}]
add_pdn_stripe -grid srams -layer M5 -width $sram_m5_width -spacing $sram_m5_spacing -pitch $sram_m5_pitch \
  -offset $sram_m5_offset
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch $sram_m6_pitch -offset 0.513
add_pdn_stripe -grid srams -layer M7 -width $sram_m7_width -spacing [expr {$sram_m5_pitch / 2 - $sram_m7_width}] \
  -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

# CUTS OUTSIDE THEIR METAL
# Where an SRAM grid's M7 strap ends 22 nm inside a core M8 strap, pdngen
# lays a one-row V7 array on the overlap whose cuts stand 10 nm past the M8
# (V7.AUX.1 in top-rt-6's sign-off DRC, 7 cuts at (239.0, 306.6) um; its
# grid had 6 such vias). Each grid via with a cut outside its own metal on
# either layer is removed; the strap keeps its other vias to the mesh.
proc cut_inside {cut boxes} {
  lassign $cut cx0 cy0 cx1 cy1
  set area 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set w [expr {min($cx1, $x1) - max($cx0, $x0)}]
    set h [expr {min($cy1, $y1) - max($cy0, $y0)}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area + $w * $h}]
    }
  }
  return [expr {$area >= ($cx1 - $cx0) * ($cy1 - $cy0)}]
}
proc via_cut_outside {via} {
  set cuts {}
  set metal {}
  foreach box [$via getBoxes] {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$box getTechLayer] getType] eq "CUT"} {
      lappend cuts $corners
    } else {
      dict lappend metal [[$box getTechLayer] getName] $corners
    }
  }
  if {![llength $cuts] || [dict size $metal] != 2} {
    error "power grid: via [$via getName] has [llength $cuts] cuts and [dict size $metal] metal layers"
  }
  foreach cut $cuts {
    dict for {layer boxes} $metal {
      if {![cut_inside $cut $boxes]} {
        return 1
      }
    }
  }
  return 0
}
set grid_vias 0
set removed_vias 0
set verdicts {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      incr grid_vias
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {![dict exists $verdicts $via]} {
        dict set verdicts $via [via_cut_outside $via]
      }
      if {[dict get $verdicts $via]} {
        lassign [$sbox getViaXY] x y
        puts [format "power grid: %s on %s at (%.3f, %.3f) um removed, a cut outside its metal" \
          [$via getName] $name [expr {$x / double($units)}] [expr {$y / double($units)}]]
        odb::dbSBox_destroy $sbox
        incr removed_vias
      }
    }
  }
}
if {$grid_vias == 0} {
  error "power grid: no grid via found on VDD or VSS"
}
puts "power grid: $grid_vias grid vias, $removed_vias removed with a cut outside their metal"

# BUMPS
# One bump of each rail every bump pitch in both directions, on the crossing
# of the rail's own M8 and M9 straps. The list is the IR analysis's sources.
source flow/ltc_top/bumps.tcl

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
stage_report 3_pdn
