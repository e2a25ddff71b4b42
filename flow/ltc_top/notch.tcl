# NOTCH EDGE KEEP-OUT
# The detailed router left wires within spacing of the L outline on the
# notch's west edge below the first pin there: Metal Spacing against the
# outline on M2 and M4 at x 271.24 to 271.30 um (runs top-rt-1 and
# top-grt-5). A routing obstruction notch_keepout um wide along that edge,
# on every routing layer up to the top signal layer, from
# notch_keepout_clearance um above the notch's inner corner to as far below
# the lowest pin on the edge, keeps wires off it. The pins above stay
# reachable from the west, and the wires along the notch's south edge pass
# under the strip: laid from the corner itself, it left 5 spacing markers
# on M6 and M7 there (run top-rt-2's ECO route).
set notch_keepout 0.2
set notch_keepout_clearance 1.0
# Layers of the strip along the whole edge (NOTCH EDGE STRIP below)
set notch_edge_layers {M2 M3 M4}

# Makes the strip where it does not yet stand; returns the number of
# obstructions made. A rectangular outline gets none.
proc notch_keepout {} {
  set outline [die_outline]
  if {[dict get $outline notch_x] eq ""} {
    return 0
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set notch_x [expr {round([dict get $outline notch_x] * $units)}]
  set notch_y [expr {round([dict get $outline notch_y] * $units)}]
  set top [expr {round([dict get $outline height] * $units)}]
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {abs([$box xMax] - $notch_x) <= 1 && [$box yMin] >= $notch_y && [$box yMin] < $top} {
          set top [$box yMin]
        }
      }
    }
  }
  set x0 [expr {$notch_x - round($::notch_keepout * $units)}]
  set y0 [expr {$notch_y + round($::notch_keepout_clearance * $units)}]
  set y1 [expr {$top - round($::notch_keepout_clearance * $units)}]
  if {$y1 <= $y0} {
    error "notch keep-out: the lowest pin on the notch edge stands within\
      [expr {2 * $::notch_keepout_clearance}] um of the corner"
  }
  set last [lindex [split $::signal_layers -] end]
  set made 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set exists 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMin] == $x0 && [$box yMin] == $y0
          && [$box xMax] == $notch_x && [$box yMax] == $y1} {
        set exists 1
      }
    }
    if {!$exists} {
      odb::dbObstruction_create $block $layer $x0 $y0 $notch_x $y1
      incr made
    }
    if {[$layer getName] eq $last} {
      break
    }
  }
  puts [format "notch keep-out: %d obstructions %.3f um wide from y %.3f to %.3f um" $made \
    $::notch_keepout [expr {$y0 / double($units)}] [expr {$y1 / double($units)}]]
  return $made
}

# NOTCH EDGE STRIP
# The keep-out above stands only below the lowest pin on the notch's west
# edge. Above it, top-rt-6's detailed route and its ECO's whole route each
# ended with the same two Metal Spacing markers on M4 against the outline,
# at x 271.235 to 271.296 um and y 332.2 and 356.6 um, on the net of
# axi_wdata[380]: the router ran that net on M5 along the track 84 nm inside
# the edge, between the edge's M6 pins, and landed its V4 vias on M4 there.
# The strip, notch_keepout um wide, stands along the whole edge, from
# notch_keepout_clearance um above the notch's inner corner to as far below
# the die's top, on each layer of notch_edge_layers, from the tree stage on.
# The edge's pins must lie on other layers, so the AXI W pins there move
# from M4 to M6 first (notch_pin_layers below). The strip holds M3 too:
# with M2 and M4 alone, top-rt-7's global route led axi_wdata_33680030 76 um
# along the edge's own gcell column on M3, the detailed router laid that M3
# on the track 7 nm west of the strip, and its V2 vias put M2 into the strip
# (2 shorts after the ECO's whole route, and its notch round could not move
# the net off its guide). With M3 in the strip from the tree stage on, the
# global route counts that track as blocked. Makes the strip where it does
# not yet stand; returns the number of obstructions made.
proc notch_edge_strip {} {
  set layers $::notch_edge_layers
  set outline [die_outline]
  if {[dict get $outline notch_x] eq ""} {
    return 0
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set notch_x [expr {round([dict get $outline notch_x] * $units)}]
  set notch_y [expr {round([dict get $outline notch_y] * $units)}]
  set top [expr {round([dict get $outline height] * $units)}]
  set x0 [expr {$notch_x - round($::notch_keepout * $units)}]
  set y0 [expr {$notch_y + round($::notch_keepout_clearance * $units)}]
  set y1 [expr {$top - round($::notch_keepout_clearance * $units)}]
  set made 0
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      error "notch edge strip: no routing layer $name"
    }
    foreach bterm [$block getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[$box getTechLayer] eq $layer && [$box xMax] > $x0 && [$box xMin] < $notch_x
              && [$box yMax] > $y0 && [$box yMin] < $y1} {
            error "notch edge strip: the pin of [$bterm getName] on $name lies in the strip"
          }
        }
      }
    }
    set exists 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMin] == $x0 && [$box yMin] == $y0
          && [$box xMax] == $notch_x && [$box yMax] == $y1} {
        set exists 1
      }
    }
    if {!$exists} {
      odb::dbObstruction_create $block $layer $x0 $y0 $notch_x $y1
      incr made
    }
  }
  puts [format "notch edge strip: %d obstructions %.3f um wide from y %.3f to %.3f um on %s" $made \
    $::notch_keepout [expr {$y0 / double($units)}] [expr {$y1 / double($units)}] $layers]
  return $made
}

# PIN LAYERS AT THE TREE STAGE
# The pins that match a pattern of route_pin_layers move to that layer's
# nearest track here, as the detailed route stage (flow/detail_route.tcl)
# moves them, so that the strip can stand before global route; the detailed
# route stage then finds them in place. top-rt-7's first tree stage, with
# the strip and the pins still on M4, stopped on axi_wdata[0]'s pin.
proc notch_pin_layers {} {
  set block [ord::get_db_block]
  foreach {pattern layer_name} $::route_pin_layers {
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
          set center [expr {([$box yMin] + [$box yMax]) / 2}]
          set track [expr {$origin + round(double($center - $origin) / $step) * $step}]
          set x0 [$box xMin]
          set x1 [$box xMax]
          odb::dbBox_destroy $box
          odb::dbBox_create $bpin $layer $x0 [expr {$track - $half}] $x1 [expr {$track + $half}]
          incr moved
        }
      }
    }
    if {$moved == 0} {
      error "notch pin layers: no pin matches $pattern"
    }
    puts "notch pin layers: $moved pins of $pattern on $layer_name"
  }
}

# The nets at the router checker's markers within notch_check_reach um of
# the notch's west edge, from its inner corner to the die's top. The
# checker's report goes to the file given.
set notch_check_reach 5.0
proc notch_marker_nets {report} {
  set outline [die_outline]
  if {[dict get $outline notch_x] eq ""} {
    return {}
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($::notch_check_reach * $units)}]
  set notch_x [expr {round([dict get $outline notch_x] * $units)}]
  set notch_y [expr {round([dict get $outline notch_y] * $units)}]
  set top [expr {round([dict get $outline height] * $units)}]
  file delete $report
  drt::check_drc -box [list [expr {$notch_x - $reach}] [expr {$notch_y - $reach}] $notch_x $top] \
    -output_file $report -marker_name notch_check
  set category [$block findMarkerCategory notch_check]
  if {$category eq "NULL"} {
    error "notch check: the router's checker made no marker category"
  }
  set markers [$category getMarkerCount]
  set nets {}
  if {$markers == 0} {
    puts "notch check: 0 router markers at the notch's west edge"
    return {}
  }
  if {![file exists $report]} {
    error "notch check: $markers markers and no report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  if {[regexp -all {violation type:} $text] != $markers} {
    error "notch check: $markers markers, [regexp -all {violation type:} $text] in the report"
  }
  foreach item [lsort -unique [regexp -all -inline {net:\S+} $text]] {
    set net [$block findNet [string range $item 4 end]]
    if {$net eq "NULL"} {
      error "notch check: no net [string range $item 4 end] in the design"
    }
    lappend nets $net
  }
  puts "notch check: $markers router markers at the notch's west edge, [llength $nets] nets"
  return $nets
}

