source flow/common.tcl
source flow/report.tcl

# SLVT ON THE FAILING PATHS, AND THE HELD INPUTS
# Setup repair at placement leaves the top's worst paths hundreds of ps short
# (run top-cts-5: -276.7 ps at SS after repair, the merge's lane planning,
# the spine's hops and the AXI writer's W data), and its sizing moves took
# 20 ps for 3,700 moves on them. Each logic cell and buffer on a path whose
# slack is still under the reserve takes the SLVT cell of the same
# function and size, which stands on the same footprint: the pins and the
# wires stay where they are. A probe of the routed top-cts-5 that swapped
# every logic cell in the fan-in of its failing endpoints (31,299 cells)
# moved the worst core_clk slack from -326.0 to -155.7 ps at SS. The swap
# follows the worst paths only, round by round, and stops at the share of
# the level's cells that the settings allow, below the 35% that the
# requirements set. Registers, clock gates, clock tree cells and tie cells
# keep their Vt: a faster register output would eat hold margin on every
# path that it starts.
set clock_tree_built 1
open_checkpoint $out/5_repair.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

proc std_cell_count {block} {
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

# The clock networks' cells, by the names that the trunk script, the tree
# builder and the clock muxes give them. A data path starts after its
# register's clock pin, so these come up only where a clock meets logic.
proc clock_cell {name} {
  return [regexp {^(u_mux_|trunk_|free_|clkbuf_|clkload|u_gate_|.*_hold\d+_\d+$)} $name]
}

proc slack_line {label} {
  puts "$label: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1],\
    total [sta::format_time [sta::total_negative_slack_cmd max] 0]"
}

proc slvt_name {ref} {
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $ref -> base vt]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

# HELD INPUTS
# scan_mode runs from its pin to the ten root muxes and scan_en to every scan
# flop. Case analysis holds them in both modes, so the repair stage left
# scan_mode unbuffered: sign-off read slew up to 5.97 ns at the pclk7 root
# mux (top-cts-5). Repair sees them here with the constants taken off.
foreach port $held_inputs {
  unset_case_analysis [get_ports $port]
}
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin 10 -cap_margin 10
foreach port $held_inputs {
  set_case_analysis 0 [get_ports $port]
}

lassign [std_cell_count $block] cells slvt_before
set budget [expr {int(floor($vt_swap_max_share * $cells)) - $slvt_before}]
puts [format "vt swap: %d cells, %d SLVT, room for %d more at %.0f%%" $cells $slvt_before $budget \
  [expr {100.0 * $vt_swap_max_share}]]
slack_line "vt swap before"

# One pass of SLVT rounds on the paths whose slack is under the given
# bound, each round timed again after the estimate command, until no cell
# is left to swap or SLVT reaches the budget. Returns the cells swapped.
proc slvt_rounds {label bound budget estimate} {
  set swapped 0
  set full 0
  for {set round 1} {$round <= $::vt_swap_rounds && !$full} {incr round} {
    set paths [find_timing_paths -path_delay max -corner SS -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
    if {[llength $paths] == 0} {
      break
    }
    set swapped_now 0
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set on_data 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {!$on_data} {
          set on_data [expr {$name eq $start}]
          continue
        }
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [get_cells -quiet -of_objects $pin]
        if {[llength $inst] == 0} {
          continue
        }
        set inst_name [get_full_name $inst]
        if {[clock_cell $inst_name]} {
          continue
        }
        set ref [get_property $inst ref_name]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|ASYNC)} $ref]} {
          continue
        }
        set target [slvt_name $ref]
        if {$target eq ""} {
          continue
        }
        set lib_cell [lindex [get_lib_cells -quiet */$target] 0]
        if {$lib_cell eq ""} {
          continue
        }
        if {$swapped >= $budget} {
          set full 1
          break
        }
        replace_cell $inst $lib_cell
        incr swapped
        incr swapped_now
      }
      if {$full} {
        break
      }
    }
    # A swapped cell's nets keep no estimate of their wires until they are
    # estimated again, and timed without them the first trial read +20.1 ps
    # where the stage's report, estimated again, read -159.9 ps.
    {*}$estimate
    puts [format "%s round %d: %d paths within %.0f ps, %d cells swapped" $label $round \
      [llength $paths] $bound $swapped_now]
    slack_line "$label round $round"
    if {$swapped_now == 0} {
      break
    }
  }
  if {$full} {
    puts "$label: stopped at the share limit"
  }
  return $swapped
}

set swapped [slvt_rounds "vt swap" $vt_swap_slack $budget {estimate_parasitics -placement}]

# ON THE GLOBAL ROUTE'S ESTIMATE
# Placement's estimate reads the long hops far short of their routed wires:
# top-rt-3 read -43.7 ps after this stage and -192.8 ps at global route,
# the window read data into ports 6 and 7's spine registers (their repeaters
# sized for short wires, BUFx3 and BUFx5 of 75 to 133 ps each) and the
# merge's lane selects into crossing slice 5. Its ECO, on the routed wires,
# took -224.3 ps to -89.8 ps by SLVT and sizing alone, but with 311 sized
# and 336 new cells in the routed merge its incremental route did not end
# clean. With vt_route_pass set, the stage routes globally as the global
# route stage does, swaps to SLVT again on that estimate, and sizes cells
# up on the paths still failing, in their own Vt and with no new buffer,
# so that the detailed route lays these cells out with the rest.
proc route_pass {} {
  global signal_layers clock_layers route_adjustment route_slew_margin vt_swap_max_share \
    vt_route_slack repair_tns max_utilization dont_use_cells block swapped
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -congestion_iterations 50 -allow_congestion -verbose
  estimate_parasitics -global_routing
  slack_line "vt swap on the global route"
  # Slew and capacitance on the routed estimate first, as the global route
  # stage repairs them: without it one trial read -1,299.6 ps here.
  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin -cap_margin 10
  global_route -end_incremental -allow_congestion -verbose
  estimate_parasitics -global_routing
  slack_line "vt swap on the global route, slew and capacitance repaired"
  lassign [std_cell_count $block] cells slvt_now
  set budget [expr {int(floor($vt_swap_max_share * $cells)) - $slvt_now}]
  incr swapped [slvt_rounds "vt swap routed" $vt_route_slack $budget {estimate_parasitics -global_routing}]
  # After estimates made outside the resizer, its next repair stops with
  # EST-0104 (inconsistent parasitics), in or out of an incremental route
  # (top-rt-4's first tries, and three variants on the partition's
  # database). An estimate from placement and then from the global route
  # again clears that state; the sizing and the hold repair that follow run
  # in an incremental route, as at the global route stage.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  global_route -start_incremental
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -setup -setup_margin $vt_route_slack -repair_tns $repair_tns \
    -max_utilization $max_utilization -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -skip_size_down -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $dont_use_cells
  report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 \
    -format end > $::out/reports/5_vt.routed_ends.txt
  report_checks -path_delay max -corner SS -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $::out/reports/5_vt.routed_path.txt
  slack_line "vt swap routed, sizing"
}
if {$vt_route_pass} {
  if {[catch route_pass message]} {
    puts $::errorInfo
    error "vt swap: $message"
  }
}

# HOLD
# A faster cell on a shared stretch can shorten a hold path too, so hold is
# repaired again as in the repair stage, with scan_en free, keeping
# hold_setup_reserve of setup slack on every path that a delay goes on.
unset_case_analysis [get_ports scan_en]
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_reserve \
  -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

lassign [std_cell_count $block] cells slvt_after
puts [format "vt swap: %d cells swapped, SLVT %d of %d cells (%.1f%%)" $swapped $slvt_after $cells \
  [expr {100.0 * $slvt_after / $cells}]]
write_db $out/5_vt.odb
tree_report 5_vt
