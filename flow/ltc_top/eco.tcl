source flow/common.tcl
set clock_tree_built 1

# ECO ON THE ROUTED TOP
# The misses that sign-off found on the routed top and that cells can mend,
# changed on the routed database, so that every wire outside the touched
# nets stays as routed. Steps, each a session of its own:
#   func   port buffers, scan_mode and scan_en repeated to the root muxes,
#          clock pins with slow edges split off their leaf, hold in mode func
#   shift  hold in mode shift, one corner a session (a generated clock takes
#          the other corner's latency up to its mux when two are loaded)
#   route  detailed route of the touched nets, antenna check and repair, fill
# An edit step routes the nets that it touched globally, with their old
# wires removed, and the route step routes them in detail.
set step $::env(ECO_STEP)
set source $::env(ECO_SOURCE)
set stage $::env(ECO_STAGE)
if {[info exists ::env(ECO_CORNERS)]} {
  set corners $::env(ECO_CORNERS)
}

# Each signal net's pins, and each instance's place, so that the nets that
# an edit changes or whose cells legalization moved can be found after it.
proc net_pins {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getId]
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
    dict set result [$inst getName] "[$inst getLocation] [$inst getOrient]"
  }
  return $result
}

proc touched_nets {pins_before places_before} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name]
        && [dict get $places_before $name] eq "[$inst getLocation] [$inst getOrient]"} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  puts "eco: [dict size $touched] nets touched, $moved cells new or moved"
  return [dict keys $touched]
}

# Worst slack of each check in this session's mode and corners
proc slack_summary {label} {
  puts [format "eco %s: setup worst %.1f ps, hold worst %.1f ps, setup total %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# Register clock pins whose slew at the corner named exceeds the limit
proc slow_clock_pins {corner limit} {
  set result {}
  foreach pin [all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -corner $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^\s+[0-9.]+:([0-9.]+)\s+v\s+[0-9.]+:([0-9.]+)} $text -> rise fall]} {
      error "eco: no slew read for [get_full_name $pin]: $text"
    }
    if {max($rise, $fall) > $limit} {
      lappend result $pin
    }
  }
  return $result
}

if {$step eq "route"} {
  # ==========================================================================
  # ROUTE
  # ==========================================================================
  read_db $out/$source.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set block [ord::get_db_block]

  # NEIGHBOURS
  # A cell beside a new or moved one can lose the access point of a pin
  # whose net keeps its wires, and the router then stops (DRT-1231: the
  # first route of this ECO stopped so on a scan flop's SE pin in the merge).
  # The nets of every cell in the same row within the reach below of a cell
  # on an unrouted net are routed again too.
  set reach [expr {round($eco_neighbour_reach * [$block getDbUnitsPerMicron])}]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      dict set touched [[$iterm getInst] getName] 1
    }
  }
  set neighbours {}
  foreach name [dict keys $touched] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
        dict set neighbours [$other getName] $other
      }
    }
  }
  set destroyed 0
  dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      # A port's net keeps its wires unless an edit touched it: the route of
      # top-eco-1 stopped on six port nets taken again as neighbours, whose
      # pins it did not reach a second time (DRT-0206).
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"
          && [llength [$net getBTerms]] == 0} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  puts "eco route: [dict size $touched] cells on unrouted nets, [dict size $neighbours] cells beside\
    them, wires of $destroyed more nets removed"

  # DETAILED ROUTE
  # Should the router still stop on a pin without an access point, that
  # pin's net loses its wires too and the route runs again.
  set drc_report $out/reports/9_eco.drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt >= $eco_route_attempts || [llength $pins] == 0} {
      error "eco route: $message"
    }
    foreach {line pin} $pins {
      set pin [string map {\\ {}} $pin]
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
      }
      if {$inst eq "NULL"} {
        error "eco route: no instance for $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco route: attempt $attempt stopped at $pin, wires of [$net getName] removed"
    }
  }
  puts "eco route: $violations router violations"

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
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  write_db $out/$stage.odb
  exit
}

# ============================================================================
# EDIT STEPS
# Every net is first estimated from placement, and the routed wires'
# parasitics as extracted after detailed routing then replace the estimate
# on each net that the extraction holds. A net that an edit makes or changes
# is estimated again from placement.
# ============================================================================
read_db $out/$source.odb
read_libraries
read_sdc constraints/${level}_$step.sdc
set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/7_route.spef
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# In mode shift scan_en holds every clock gate's SE at 1, and OpenSTA passes
# no rising edge through an ICG whose SE is held, so the registers behind
# the gates went untimed here while sign-off timed them: it read hold at
# -219.7 ps at SS on synchronizer first stages behind u_gate_merge that this
# session did not see (run top-cts-5). The constant moves from the port to
# the scan flops' SE pins, and the gates' SE pins stay free.
if {$step eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input && name == SE"]
  if {[llength $scan_enables] == 0} {
    error "eco: no scan flop SE pins found"
  }
  set_case_analysis 1 $scan_enables
  puts "eco: scan_en held at [llength $scan_enables] scan flop SE pins, clock gates free"
}
set pins_before [net_pins]
set places_before [instance_places]
slack_summary "$step before"
global_route -start_incremental

if {$step eq "func"} {
  # PORT BUFFERS
  # Every digital port meets a buffer at its pin: before the ECO, 267 ports
  # met a partition's pin and two outputs shared their net with the top's
  # logic (run top-cts-5). An output whose net holds only a buffer's output
  # keeps it: buffer_ports on every output put 940 buffers along the edges,
  # the AXI outputs at the notch among them, and the route of that ECO read
  # 72,369 violations after its first pass where the whole top's first route
  # read 37,383. buffer_ports skips a net that is dont_touch, so those nets
  # are so for the command. Tie cells' outputs stay as they are.
  set held_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {([llength $masters] == 1 && [regexp {^(BUF|HB)} [lindex $masters 0]])
        || [lsearch -regexp $masters {^TIE}] >= 0 || [llength $masters] == 0} {
      lappend held_nets $net
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  buffer_ports -outputs -buffer_cell $eco_port_buffer
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  puts "eco: [llength $held_nets] outputs kept their buffer or tie"
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  lappend clock_ports scan_clk
  set inputs 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
        || [lsearch -exact $clock_ports $port] >= 0} {
      continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax]) / double($units)}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - round($row_height * $units)) / double($units)}]
    insert_buffer -net $port -buffer_cell $eco_port_buffer -location [list $x $y] \
      -buffer_name eco_port_buffer_$inputs -net_name eco_port_net_$inputs
    incr inputs
  }
  puts "eco: $inputs input ports buffered at their pins"

  # HELD INPUTS
  # scan_mode and scan_en run from their pins to the root muxes and every
  # scan flop. Case analysis holds them in both modes, so repair sees them
  # only with it taken off for the repair.
  foreach port $eco_held_inputs {
    unset_case_analysis [get_ports $port]
  }
  set_max_fanout $max_fanout [current_design]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  foreach port $eco_held_inputs {
    set_case_analysis 0 [get_ports $port]
  }

  # CLOCK PIN EDGES
  # A leaf net whose far registers see a slow edge gives those registers a
  # buffer of their own, at their centre.
  set slow [slow_clock_pins $eco_clock_slew_corner $eco_clock_slew_limit]
  set groups {}
  foreach pin $slow {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups $net $pin
  }
  set index 0
  dict for {net pins} $groups {
    set xs {}
    set ys {}
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $units}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $units}]
    insert_buffer -load_pins $pins -buffer_cell $eco_clock_split_buffer -location [list $x $y] \
      -buffer_name eco_clock_split_$index -net_name eco_clock_split_net_$index
    incr index
  }
  puts "eco: [llength $slow] register clock pins over $eco_clock_slew_limit ps at\
    $eco_clock_slew_corner on [dict size $groups] leaf nets, each group split off"
}

# HOLD
# With the level's delay cells free, as in the repair stage.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Where repair stopped short (RSZ-0064: the configuration inputs into the
# decoder at -27.7 ps at FF, whose setup had 96 ps at SS), each endpoint
# still under zero takes a delay cell at its pin, while its setup slack
# keeps the reserve.
set mended 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint]
  }
  if {[llength $endpoints] == 0} {
    break
  }
  set round_mended 0
  foreach pin [lsort -unique $endpoints] {
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < $eco_hold_setup_reserve} {
      puts "eco: [get_full_name $pin] keeps its hold miss, setup slack [format %.1f $setup] ps"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [list $pin] -buffer_cell $eco_hold_cell \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
    incr mended
    incr round_mended
  }
  puts "eco: hold round $round, [llength $endpoints] endpoints under zero, $round_mended delay cells"
  if {$round_mended == 0} {
    break
  }
}

# LEGALIZATION AND GLOBAL ROUTE OF THE TOUCHED NETS
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose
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
global_route -end_incremental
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
slack_summary "$step after"
global_connect
write_db $out/$stage.odb
