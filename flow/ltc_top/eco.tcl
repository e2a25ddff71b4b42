source flow/common.tcl
set clock_tree_built 1

set step $::env(ECO_STEP)
set source $::env(ECO_SOURCE)
set stage $::env(ECO_STAGE)
if {[info exists ::env(ECO_CORNERS)]} {
  set corners $::env(ECO_CORNERS)
}
set setup_file $out/reports/9_eco.func_setup.txt

# NETS AND PLACES BEFORE AN EDIT
proc net_pins {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

proc instance_places {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
  return $result
}

# Whether a cell that stood before the edits now has another master
proc resized {inst places_before} {
  return [expr {[lindex [dict get $places_before [$inst getName]] 3] ne [[$inst getMaster] getName]}]
}

proc touched_nets {pins_before places_before} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set added 0
  set sized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} {
      incr added
    } elseif {[resized $inst $places_before]} {
      incr sized
    } elseif {[dict get $places_before $name] eq "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"} {
      continue
    } else {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  puts "eco: [dict size $touched] nets touched, $added cells added, $sized resized, $moved moved"
  if {$moved > 0} {
    error "eco: $moved cells that the legalizer held moved"
  }
  return [dict keys $touched]
}

proc unrouted_nets {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set result [$net getName] 1
    }
  }
  return $result
}

proc slack_summary {label} {
  puts [format "eco %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}

# Whether a port's net has a wire segment on the layer of one of the
# port's pin shapes that overlaps that shape
proc port_wire_touches_pin {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [[$bterm getNet] getWire]
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous {}
      continue
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [lrange [$decoder getPoint] 0 1]
    } else {
      set point [lrange [$decoder getPoint_ext] 0 1]
    }
    set layer [[$decoder getLayer] getName]
    if {[llength $previous] && $previous ne $point} {
      lassign $previous x0 y0
      lassign $point x1 y1
      foreach box $boxes {
        lassign $box pin_layer bx0 by0 bx1 by1
        if {$pin_layer eq $layer && min($x0, $x1) <= $bx1 && max($x0, $x1) >= $bx0
            && min($y0, $y1) <= $by1 && max($y0, $y1) >= $by0} {
          $decoder -delete
          return 1
        }
      }
    }
    set previous $point
  }
  $decoder -delete
  return 0
}

if {$step eq "route"} {
  # ==========================================================================
  # ROUTE
  # ==========================================================================
  # With ECO_ROUTE_RESUME set, the step starts from the database that a
  # failed route kept (9_eco.unfinished.odb) and runs only the checks and
  # rounds after the route; make never sets it.
  set resume [expr {[info exists ::env(ECO_ROUTE_RESUME)] && $::env(ECO_ROUTE_RESUME)}]
  if {$resume} {
    read_db $out/9_eco.unfinished.odb
  } else {
    read_db $out/$source.odb
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  source flow/ltc_top/notch.tcl

  if {!$resume} {
    # NETS AT THE ROUTING MARKERS
    # Sign-off's routing check found markers that the router's own check,
    # run on its worker tiles, did not report. Both nets at each marker
    # lose their wires and keep their guides.
    foreach net_name $eco_reroute_nets {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco route: no routed net $net_name"
      }
      odb::dbWire_destroy [$net getWire]
    }

    # NETS AT THE NOTCH EDGE
    # The notch edge's keep-out (flow/ltc_top/notch.tcl) stands on a layout
    # routed before it too. The router's checker runs on the edge, and every
    # net at one of its markers there loses its wires and keeps its guides, so
    # that this route makes it again clear of the edge.
    notch_keepout
    notch_edge_strip
    set notch_nets [notch_marker_nets $out/reports/9_eco.notch_markers.rpt]
    foreach net $notch_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }

    # PORTS REACHED BY A VIA ALONE
    # The router takes a via that lands on a port pin, in wiring that it did
    # not make in the same run, for no connection: a worker that rips up such
    # a net finds one pin, routes nothing and leaves the net open, and the run
    # stops on DRT-0206. Every DRT-0206 of run top-eco-1 came so, in the
    # second route of a session, on port nets with off-track pins that the
    # first had routed. A worker rips up a routed net where a new wire meets
    # it, so each such port net near a net to be routed loses its wires, and
    # this run makes them.
    set reach [expr {round($eco_port_reach * $units)}]
    set near {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set i [expr {([$box xMin] - $reach) / $reach}]} {$i <= ([$box xMax] + $reach) / $reach} {incr i} {
          for {set j [expr {([$box yMin] - $reach) / $reach}]} {$j <= ([$box yMax] + $reach) / $reach} {incr j} {
            dict set near "$i $j" 1
          }
        }
      }
    }
    set bare 0
    set bare_near 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [port_wire_touches_pin $bterm]} {
        continue
      }
      incr bare
      set box [$bterm getBBox]
      if {[dict exists $near "[expr {[$box xCenter] / $reach}] [expr {[$box yCenter] / $reach}]"]} {
        odb::dbWire_destroy [$net getWire]
        incr bare_near
      }
    }
    puts "eco route: $bare port nets reached by a via alone, wires of the $bare_near near a net to be\
      routed removed"

    set unrouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
      }
    }
    puts "eco route: $unrouted nets to route"

  }

  # DETAILED ROUTE
  # The router can stop with DRT-1231 on a pin of a net that no edit
  # touched, once a new cell beside it leaves its wires no access point.
  # That net loses its wires too, keeps its guides, and the route starts
  # again, at most eco_access_retries times. Returns the violations left.
  set drc_report $out/reports/9_eco.drc.rpt
  proc route_with_retries {block drc_report} {
    for {set attempt 0} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $::route_iterations \
                           -verbose 1} message]
      set log [utl::teeStringEnd]
      if {!$failed} {
        set counts [regexp -all -inline {Number of violations = (\d+)} $log]
        if {![llength $counts]} {
          error "eco route: the router gave no violation count"
        }
        return [lindex $counts end]
      }
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
      if {$attempt >= $::eco_access_retries || ![llength $pins]} {
        error "eco route: $message"
      }
      foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          error "eco route: no instance for the pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {![llength [$net getGuides]]} {
          error "eco route: [$net getName] has no guides to route $pin again"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        puts "eco route: [$net getName] at $pin loses its wires and is routed again"
      }
    }
  }
  # A route that does not end clean keeps its database under another name,
  # for the next step to start from or to be read.
  proc route_failed {message} {
    write_db $::out/9_eco.unfinished.odb
    error "$message (database kept as 9_eco.unfinished.odb)"
  }
  # The route must end clean: one run of this stage ended its rounds with
  # 1,047 violations and wrote its database (top-rt-2). Where the edits sit
  # in the densest logic, the router cannot fit the new wires among the old
  # ones: top-rt-3's ECO ended at 5,960 violations, 3,079 of them shorts,
  # most of them in the merge's 125 by 100 um. With eco_reroute_all set,
  # every signal net then loses its wires and keeps its guides, and the
  # whole layout is routed again as in the detailed route stage, which had
  # routed that layout without a violation. At 2 the incremental route is
  # left out.
  if {!$resume} {
    set violations 1
    if {$eco_reroute_all < 2} {
      set violations [route_with_retries $block $drc_report]
      puts "eco route: $violations router violations at the end of the route"
    }
    if {$violations > 0 && $eco_reroute_all} {
      if {[file exists $drc_report]} {
        file copy -force $drc_report $out/reports/9_eco.drc_incremental.rpt
      }
      set cleared 0
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          if {![llength [$net getGuides]]} {
            error "eco route: [$net getName] has no guides to route it again"
          }
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
      puts "eco route: $cleared nets lose their wires, and the whole layout is routed again"
      set violations [route_with_retries $block $drc_report]
      puts "eco route: $violations router violations at the end of the whole route"
    }
  } else {
    # The failed route's own report holds the violations that it left. It
    # can list one violation more than once (top-rt-7's notch round: 4
    # entries on 2 places, each of the same net against the strip), so each
    # place counts once.
    if {![file exists $drc_report]} {
      error "eco route: no report $drc_report of the route to resume from"
    }
    set file [open $drc_report]
    set text [read $file]
    close $file
    set entries [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox[^\n]*} $text]
    if {[llength $entries] != [regexp -all {violation type:} $text]} {
      error "eco route: unread entries in $drc_report"
    }
    set violations [llength [lsort -unique $entries]]
  }
  # Violations may stay for the notch round below only where all of them
  # lie at the notch's west edge.
  if {$violations > 0} {
    notch_marker_nets $out/reports/9_eco.notch_markers_route.rpt
    set at_notch [[$block findMarkerCategory notch_check] getMarkerCount]
    puts "eco route: $violations router violations left, $at_notch router markers at the notch's west edge"
    if {$at_notch < $violations || $eco_notch_rounds == 0} {
      route_failed "eco route: $violations router violations left (report $drc_report)"
    }
  }

  set report $out/reports/9_eco.antenna.txt
  set antenna [check_antennas -report_file $report]
  for {set round 1} {$antenna > 0 && $round <= $antenna_rounds} {incr round} {
    repair_antennas -jumper_only
    detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
    set antenna [check_antennas -report_file $report]
  }
  puts "eco route: $antenna antenna violations"
  if {$antenna > 0} {
    error "$antenna nets still break the antenna rules"
  }

  # ROUTER CHECK AT THE MARKERS
  # The router's checker once more, on a window centred on each marker, so
  # that no marker sits at a tile edge.
  set markers 0
  foreach {x y} $eco_marker_points {
    set half [expr {round($eco_marker_window / 2.0 * $units)}]
    set cx [expr {round($x * $units)}]
    set cy [expr {round($y * $units)}]
    set file $out/reports/9_eco.markers_${x}_$y.rpt
    drt::check_drc -box [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]] \
      -output_file $file -marker_name eco_check
    set count [[$block findMarkerCategory eco_check] getMarkerCount]
    puts "eco route: $count router markers within [expr {$eco_marker_window / 2.0}] um of ($x, $y)"
    incr markers $count
  }
  if {$markers > 0} {
    route_failed "eco route: $markers router markers left at the sign-off markers"
  }
  # The router's checker at the notch's west edge once more: the whole
  # route of top-rt-3's ECO ended with 0 violations and left three
  # Lef58EolKeepOut markers on one M6 net 1.3 um west of the edge, which
  # the router's own count did not hold. They sit on a 92 nm M6 jog of that
  # net itself between its V5 and V6 vias; routed again, alone or beside an
  # obstruction on that track, the net took the same jog each time, and
  # sign-off's routing check passed that layout with the jog in it. Each
  # net at a marker there loses its wires and is routed again up to
  # eco_notch_rounds times; markers still left are reported
  # (9_eco.notch_markers_after.rpt) for sign-off's routing check to judge.
  for {set round 0} {1} {incr round} {
    set report $out/reports/9_eco.notch_markers_after.rpt
    set notch_nets [notch_marker_nets $report]
    if {![llength $notch_nets]} {
      break
    }
    set names [lmap net $notch_nets {$net getName}]
    if {$round >= $eco_notch_rounds} {
      if {$violations > 0} {
        route_failed "eco route: $violations router violations left after $round notch rounds"
      }
      puts "eco route: router markers left at the notch's west edge on $names, see $report"
      break
    }
    foreach net $notch_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco route: $names at the notch's west edge lose their wires and are routed again"
    set violations [route_with_retries $block $drc_report]
    if {$violations > 0} {
      route_failed "eco route: $violations router violations left after the notch round"
    }
  }

  # A database from a tree stage before flow/ltc_top/names.tcl still holds
  # bracketed names in the middle of port buffers' names.
  source flow/ltc_top/names.tcl
  unbracket_names
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  write_db $out/$stage.odb
  exit
}

# ============================================================================
# EDIT STEPS
# Every net is estimated from placement, and the routed wires' parasitics
# as extracted after detailed routing then replace the estimate on each net
# that the extraction holds. A net that an edit makes or changes is
# estimated again from placement.
# ============================================================================
read_db $out/$source.odb
read_libraries
read_sdc constraints/${level}_$step.sdc
set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/$eco_parasitics.spef
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# In mode shift the constant on scan_en moves to the scan flops' SE pins,
# as in the shift stage, so that the registers behind the clock gates are
# timed.
if {$step eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input && name == SE"]
  if {[llength $scan_enables] == 0} {
    error "eco: no scan flop SE pins found"
  }
  set_case_analysis 1 $scan_enables
  puts "eco: scan_en held at [llength $scan_enables] scan flop SE pins, clock gates free"
}
slack_summary "$step before"

if {$step eq "func"} {
  # SLVT ON THE FAILING SETUP PATHS
  # As in the SLVT stage, now on the routed wires. The SLVT cell stands on
  # the same footprint with the same pins, so the wires stay as they are.
  # The swap goes through the database, which keeps each net's extracted
  # parasitics (the resizer's replace_cell estimates them again from
  # placement). It comes ahead of the incremental global route, which takes
  # every net of a swapped cell for changed and removes its wires. Hold
  # buffers and delay cells keep their Vt: the first trial swapped the delay
  # cells on the link_active synchronizer inputs, which mode shift needs for
  # hold and this session does not time.
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set room [expr {int(floor($vt_swap_max_share * $cells)) - $slvt}]
  report_parasitic_annotation
  set swapped 0
  for {set round 1} {$round <= $vt_swap_rounds && $swapped < $room} {incr round} {
    set swapped_now 0
    foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $eco_vt_swap_slack -sort_by_slack] {
      set start [get_full_name [get_property $path startpoint]]
      set on_data 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {!$on_data} {
          set on_data [expr {[get_full_name $pin] eq $start}]
          continue
        }
        set inst [get_cells -quiet -of_objects $pin]
        if {[llength $inst] == 0} {
          continue
        }
        set name [get_full_name $inst]
        set ref [get_property $inst ref_name]
        if {[regexp {^(u_mux_|trunk_|free_|clkbuf_|clkload|u_gate_|hold|eco_hold)} $name]
            || [regexp {^(SDF|DFF|ICG|TIE|HB)} $ref]
            || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $ref -> base]} {
          continue
        }
        set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$master eq "NULL" || $swapped >= $room} {
          continue
        }
        [sta::sta_to_db_inst $inst] swapMaster $master
        incr swapped
        incr swapped_now
      }
    }
    puts "eco: SLVT round $round, $swapped_now cells swapped"
    slack_summary "SLVT round $round"
    if {$swapped_now == 0} {
      break
    }
  }
  # The estimator does not follow a swap made in the database, and repair
  # then stops (EST-0104), so the estimate and the extraction are read again.
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $out/$eco_parasitics.spef
  }
  report_parasitic_annotation
  puts [format "eco: %d cells swapped to SLVT, %d of %d cells (%.1f%%)" $swapped \
    [expr {$slvt + $swapped}] $cells [expr {100.0 * ($slvt + $swapped) / $cells}]]
}

set pins_before [net_pins]
set places_before [instance_places]
set unrouted_before [unrouted_nets]
global_route -start_incremental

# FUNC SETUP OF THE SHIFT REPAIR
# A hold buffer put in for mode shift costs setup in mode func, which a
# session in mode shift does not see: the shift stage's buffers on the
# link_active synchronizer inputs took port 0's data-only bound to -408.8 ps
# at SS (run top-vt-1). The func step writes the endpoints whose setup
# slack at SS is under a bound, and the shift steps leave out each endpoint
# whose repair would cost more than its slack, at the ratio of the settings.
if {$step eq "shift"} {
  set func_setup {}
  set file [open $setup_file]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set func_setup {*}$line
    }
  }
  close $file
  set held {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set hold [get_property $path slack]
    set cost [expr {$eco_hold_cost_ratio * ($hold_margin - $hold)}]
    if {[dict exists $func_setup $pin] && [dict get $func_setup $pin] < $cost} {
      lappend held [get_property $path endpoint]
      puts [format "eco: %s keeps hold slack %.1f ps, its setup slack in mode func at SS is %.1f ps" \
        $pin $hold [dict get $func_setup $pin]]
    }
  }
  if {[llength $held]} {
    set_false_path -hold -to $held
  }
}

# SIZING ON THE FAILING SETUP PATHS
# Setup is not repaired on the global route's estimate, so repeaters that
# placement sized for short wires drive the long hops: 11 buffers of 40 to
# 97 ps each, most of them BUFx3, carry a window's read data to port 6's
# spine registers (run top-rt-2's global route). The func step sizes cells
# up on the paths still failing after the SLVT swap, in their own Vt, with
# no new buffer. A sized cell moves in legalization, and its nets are routed
# again.
if {$step eq "func" && $eco_sizing} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -setup -setup_margin 0 -repair_tns $repair_tns -max_utilization $max_utilization \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_size_down \
    -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $dont_use_cells
  slack_summary "sizing"
}

# HOLD
# With the level's delay cells free, as in the repair stage. In mode func,
# repair keeps the setup reserve on every path that a delay goes on. Mode
# shift does not time func setup, and repair buffers where one cell serves
# the most endpoints, which can be a net that func paths share: top-rt-6's
# shift step put an HB4xp67 on the core reset synchronizer's output, ahead
# of its whole reset tree, and the spine registers' reset paths missed setup
# at SS by 281.3 ps in mode func. In mode shift every delay therefore goes at
# the endpoint's own pin (below), whose func cost the list of held endpoints
# above bounds.
unset_dont_use [get_lib_cells $hold_delay_cells]
if {$step eq "func"} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_reserve \
    -max_utilization $max_utilization
}

# DELAY CELLS AT THE ENDPOINT'S PIN
# Each endpoint still under the bound takes a delay cell at its pin, at most
# eco_hold_rounds times: in mode func where repair stopped short (RSZ-0064
# on the configuration inputs into the decoder in run top-eco-1), under zero,
# at its pin where its setup slack keeps the reserve and else at a pin of its
# hold path that does (below); in mode shift every endpoint under the hold
# margin.
if {$step eq "func"} {
  set hold_bound 0
} else {
  set hold_bound $hold_margin
}
set mended 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set round_mended 0
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_bound -group_path_count 10000 \
                  -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  set taken {}
  foreach pin $pins {
    if {$step eq "func"} {
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < $eco_setup_reserve} {
        # An endpoint whose own setup slack is under the reserve takes its
        # delay cell at the last input pin of its worst hold path that keeps
        # the reserve: top-rt-7's cfg_out_data[5] missed hold at FF by 25 ps
        # through an OA211's fast input (+137.7 ps of setup) while its slow
        # input, behind a hold cell, left the register -69.3 ps of setup.
        set through ""
        set path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
        set points [get_property $path points]
        for {set i [expr {[llength $points] - 2}]} {$i > 0} {incr i -1} {
          set point_pin [get_property [lindex $points $i] pin]
          if {[get_property $point_pin direction] ne "input" || [get_property $point_pin is_port]} {
            continue
          }
          set point_setup [get_property $point_pin slack_max]
          if {$point_setup ne "" && $point_setup >= $eco_setup_reserve} {
            set through $point_pin
            break
          }
        }
        if {$through eq "" || [dict exists $taken [get_full_name $through]]} {
          puts "eco: [get_full_name $pin] keeps its hold miss, setup slack [format %.1f $setup] ps"
          continue
        }
        puts "eco: [get_full_name $pin], setup slack [format %.1f $setup] ps, takes its delay cell at\
          [get_full_name $through] (setup slack [format %.1f $point_setup] ps)"
        set pin $through
      }
      dict set taken [get_full_name $pin] 1
    }
    # An output port's delay cell stands at its pin and drives the port.
    set port [get_ports -quiet [get_full_name $pin]]
    if {[llength $port]} {
      set box [[$block findBTerm [get_full_name $port]] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
      set load $port
    } else {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      set load $pin
    }
    insert_buffer -load_pins [list $load] -buffer_cell $eco_hold_cell \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_hold_${stage}_$mended -net_name eco_hold_net_${stage}_$mended
    incr mended
    incr round_mended
  }
  puts "eco: hold round $round, [llength $pins] endpoints under $hold_bound ps, $round_mended delay cells"
  if {$round_mended == 0} {
    break
  }
}

if {$step eq "func"} {
  set file [open $setup_file w]
  foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $eco_func_setup_bound] {
    puts $file [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $file
}

# LEGALIZATION
# Every cell that was placed before the edits is locked, so that only the
# new cells move. They keep a site free on each side, because a new cell
# abutting a routed one can take the last access point of its pins
# (DRT-1231 in run top-eco-1).
# A cell sized up moves too; one that an earlier stage had locked is
# unlocked for this legalization and locked again after it.
set new_cells {}
set locked {}
set relocked {}
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]] || [resized $inst $places_before]} {
    lappend new_cells $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      lappend relocked $inst
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set new_names [lmap inst $new_cells {$inst getName}]
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_names] -left $eco_padding -right $eco_padding
}
detailed_placement -max_displacement $legalize_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $relocked {
  $inst setPlacementStatus LOCKED
}
if {[llength $relocked]} {
  puts "eco: [llength $relocked] locked cells sized up and legalized"
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_names] -left 0 -right 0
}
check_placement -verbose

# GLOBAL ROUTE OF THE TOUCHED NETS
set touched [touched_nets $pins_before $places_before]
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets removed"
# The incremental global route may end with a little overflow, which the
# detailed route then resolves; it is counted from the router's last
# congestion table and held to eco_max_overflow. Without -allow_congestion
# the router stopped (GRT-0116) on run top-rt-2's 24 sized and 255 new
# cells, before it gave a figure.
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set log [utl::teeStringEnd]
set overflow ""
foreach line [split $log \n] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  # The router prints no table when it met no congestion; any word of
  # congestion without a table is an unread figure.
  if {[regexp -nocase {congest|overflow} $log]} {
    error "eco: the incremental global route reports congestion without a table"
  }
  set overflow 0
}
puts "eco: incremental global route overflow $overflow"
if {$overflow > $eco_max_overflow} {
  error "eco: incremental global route overflow $overflow, more than $eco_max_overflow"
}
set unguided 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "eco: $unguided touched nets have no route guide"
}
# The global router removes the wires of every net that it takes for
# changed, which can reach beyond the touched nets.
set lost {}
dict for {name flag} [unrouted_nets] {
  if {![dict exists $unrouted_before $name] && [lsearch -exact $touched $name] < 0} {
    lappend lost $name
  }
}
puts "eco: [dict size [unrouted_nets]] nets without wires, [llength $lost] of them neither touched nor so\
  before: $lost"
if {[llength $lost] > $eco_max_lost_nets} {
  error "eco: [llength $lost] nets that no edit touched lost their wires"
}
foreach name $lost {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    error "eco: $name lost its wires and has no route guide"
  }
}
slack_summary "$step after"
global_connect
write_db $out/$stage.odb
