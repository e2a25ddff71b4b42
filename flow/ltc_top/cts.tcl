source flow/common.tcl
source flow/report.tcl
open_checkpoint $out/4_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} {
  return [expr {$value / double($::units)}]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# A clock buffer at (x, y) um between a net and a new one. It is placed
# there unlocked, so that legalization can move it a few sites. The net
# takes a name of its own, since Verilog allows no net and instance of the
# same name in one module.
proc clock_buffer {name master_name x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $net
}

# Buffers every trunk_spacing um along a path that runs east or west first
# and then north or south, the last one at the far end. The output net of
# the last buffer is returned.
proc trunk_wire {name from to input_net} {
  lassign $from x0 y0
  lassign $to x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::trunk_spacing - 1e-6)))}]
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {
    set distance [expr {$length * $step / $count}]
    if {$distance <= $across} {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $distance}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($distance - $across)}]
    }
    set net [clock_buffer ${name}_$step $::trunk_buffer $x $y $net]
  }
  return $net
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A balanced branch over a list of gates, split in halves west to east
# until one gate is left, which is reached straight from the last branch
# point by its own tap buffer beside it. On the spine the branch points
# stay on the trunk's row (row_y); elsewhere they sit at the middle of the
# gates they serve. Each branch point is kept in branch_points with the net
# that reaches it.
proc branch {name net from gates row_y} {
  if {[llength $gates] == 1} {
    set gate [lindex $gates 0]
    set clock_pin [$gate findITerm CLK]
    lassign [iterm_center $clock_pin] x y
    set tap [trunk_wire ${name}_tap $from [list $x [expr {$y + $::gate_tap_offset}]] $net]
    $clock_pin disconnect
    $clock_pin connect $tap
    return
  }
  set places {}
  foreach gate $gates {
    lappend places [list {*}[iterm_center [$gate findITerm CLK]] $gate]
  }
  set places [lsort -real -index 0 [lsort -real -index 1 $places]]
  set gates [lmap place $places {lindex $place 2}]
  set half [expr {[llength $gates] / 2}]
  foreach part [list [lrange $gates 0 [expr {$half - 1}]] [lrange $gates $half end]] side {w e} {
    if {[llength $part] == 1} {
      branch $name$side $net $from $part $row_y
      continue
    }
    set xs {}
    set ys {}
    foreach gate $part {
      lassign [iterm_center [$gate findITerm CLK]] x y
      lappend xs $x
      lappend ys $y
    }
    set point [list [mean $xs] [expr {$row_y eq "" ? [mean $ys] : $row_y}]]
    set branch_net [trunk_wire $name$side $from $point $net]
    dict set ::branch_points $name$side [list $point $branch_net]
    branch $name$side $branch_net $point $part $row_y
  }
}

# REGIONAL GATES
# Each gate is the ICG cell inside a gate wrapper instance, u_gate_port<i>,
# u_gate_window<i> and u_gate_merge.
set port_gates {}
set region_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^u_gate_port\d\.} [$inst getName]]} {
    lappend port_gates $inst
  } elseif {[regexp {^u_gate_(window\d|merge)\.} [$inst getName]]} {
    lappend region_gates $inst
  }
}
if {[llength $port_gates] != 8 || [llength $region_gates] != 9} {
  error "found [llength $port_gates] partition gates and [llength $region_gates] other gates, wanted 8 and 9"
}
set gates [concat $port_gates $region_gates]

# ENABLE REGISTERS
# Each gate's enable register, and the inverter after its QN where there is
# one, goes beside its gate, so that the enable path holds only its wire.
# Repair buffers that placement left on the path are taken out first.
proc output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc enable_chain {gate} {
  set cells {}
  set net [[$gate findITerm ENA] getNet]
  while {[llength $cells] < 20} {
    set driver [[output_iterm_of_net $net] getInst]
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $cells
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "[$gate getName] enable is not driven by a register: [lmap cell $cells {$cell getName}]"
}

set repair_buffers {}
foreach gate $gates {
  foreach cell [enable_chain $gate] {
    if {[string match BUF* [[$cell getMaster] getName]]} {
      lappend repair_buffers [$cell getName]
    }
  }
}
if {[llength $repair_buffers]} {
  remove_buffers {*}$repair_buffers
}
# The register goes next to the gate and its inverter last in the row,
# because repair may size the inverter up once both are locked.
set enable_registers {}
foreach gate $gates {
  lassign [$gate getLocation] x y
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  foreach cell [lreverse [enable_chain $gate]] {
    $cell setPlacementStatus PLACED
    $cell setLocation $x $y
    set x [expr {$x + [[$cell getMaster] getWidth]}]
    lappend enable_registers $cell
  }
}
puts "enable registers: [llength $enable_registers] cells beside their gates,\
  [llength $repair_buffers] repair buffers removed"

# TRUNK
# core_clk runs from the root mux at the west edge east along the middle of
# the spine. The partition gates hang off a balanced branch over the spine.
# The window and merge gates sit near the root, so their branch leaves the
# trunk part way and turns back west, to give them about the same wire
# length and buffer count as the partition gates.
set trunk_cells {}
set branch_points {}
set root_driver [$block findInst u_mux_core.u_and_or]
set root_net [[output_iterm $root_driver] getNet]
lassign [iterm_center [output_iterm $root_driver]] root_x root_y
set row_y $root_y
set trunk_net [clock_buffer trunk_root $trunk_buffer [expr {$root_x + 1.0}] $root_y $root_net]
set start [list [expr {$root_x + 1.0}] $row_y]

set port_xs {}
foreach gate $port_gates {
  lappend port_xs [lindex [iterm_center [$gate findITerm CLK]] 0]
}
set center [list [mean $port_xs] $row_y]

# Length of the partition gates' path from the root, on the branch's
# halving points, and of the region gates' path from their middle point
set port_length [expr {[lindex $center 0] - [lindex $start 0]}]
set span [expr {[tcl::mathfunc::max {*}$port_xs] - [tcl::mathfunc::min {*}$port_xs]}]
set port_length [expr {$port_length + $span / 2.0 + [lindex $center 1] - \
  [lindex [iterm_center [[lindex $port_gates 0] findITerm CLK]] 1] - $gate_tap_offset}]
set region_xs {}
set region_ys {}
foreach gate $region_gates {
  lassign [iterm_center [$gate findITerm CLK]] x y
  lappend region_xs $x
  lappend region_ys $y
}
set region_middle [list [mean $region_xs] [mean $region_ys]]
set region_spread 0.0
foreach x $region_xs y $region_ys {
  set region_spread [expr {$region_spread + abs($x - [lindex $region_middle 0]) + abs($y - [lindex $region_middle 1])}]
}
set region_spread [expr {$region_spread / [llength $region_gates]}]

# The turning point x satisfies
# (x - start) + (x - middle x) + (middle y - row) + spread = port length.
set turn_x [expr {($port_length - $region_spread - ([lindex $region_middle 1] - $row_y) \
  + [lindex $start 0] + [lindex $region_middle 0]) / 2.0}]
set turn_x [expr {min(max($turn_x, [lindex $start 0]), [lindex $center 0])}]
set turn [list $turn_x $row_y]
puts [format "trunk: partition gate path %.0f um, region branch turns at x %.1f um" $port_length $turn_x]

set turn_net [trunk_wire trunk_east $start $turn $trunk_net]
set center_net [trunk_wire trunk_center $turn $center $turn_net]
branch trunk_port $center_net $center $port_gates $row_y
set back_net [trunk_wire trunk_back [list $turn_x [expr {$row_y + $trunk_track_offset}]] \
  $region_middle $turn_net]
branch trunk_region $back_net $region_middle $region_gates ""

# FREE TAPS
# The top's own registers on the free trunk go to the nearest of the tap
# buffers at the spine's last branch points and at the region branch's
# first ones. Each tap gets a tree of its own below.
set free_taps {}
dict for {name point_net} $branch_points {
  lassign $point_net point net
  if {[regexp {^trunk_port[we][we]$} $name] || $name eq "trunk_regionw" || $name eq "trunk_regione"} {
    lassign $point x y
    set tap_net [clock_buffer free_$name $free_tap_buffer $x [expr {$y - $trunk_track_offset}] $net]
    dict set free_taps $tap_net $point
  }
}
set moved 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "trunk_root"} {
    continue
  }
  lassign [iterm_center $iterm] x y
  set best ""
  set best_distance 1e12
  dict for {tap_net point} $free_taps {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $tap_net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
}
puts "trunk: [llength $trunk_cells] buffers, $moved free sinks on [dict size $free_taps] taps"

# TRUNK WIRES
# The trunk's nets keep the default width and spacing. On a rule of twice
# both, the global router counted about 200 tracks of use in each gcell
# that a trunk net crossed in the spine, where it needs two (run top-cts-5).

# LEGALIZATION OF THE TRUNK
# Trunk buffers and enable registers are legalized once and then locked, so
# that the trees and later stages build around them.
detailed_placement
foreach inst [concat $trunk_cells $enable_registers] {
  $inst setPlacementStatus LOCKED
}
global_connect

# GATE BALANCE
# The region gates' path has more buffers than the partition gates', and
# the halving leaves some spread. A gate whose clock pin is reached more
# than half a trim buffer before the latest one gets a trim buffer ahead of
# its pin, and this repeats until none does. The latest arrival is taken
# once, before any trim, so that a trim which overshoots does not raise it.
set clock_tree_built 1
source constraints/${level}_func.sdc
estimate_parasitics -placement
proc gate_arrival {gate} {
  return [pin_arrival [sta::find_pin [$gate getName]/CLK]]
}
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set late 0.0
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner edge
    if {$clock eq "core_clk" && $corner eq "SS"} {
      set late [expr {$seconds * 1e12}]
    }
  }
  return $late
}
set trims 0
set latest [tcl::mathfunc::max {*}[lmap gate $gates {gate_arrival $gate}]]
for {set round 0} {$round < 20} {incr round} {
  set arrivals [lmap gate $gates {gate_arrival $gate}]
  set added 0
  foreach gate $gates arrival $arrivals {
    if {$latest - $arrival > $trim_step / 2.0} {
      set clock_pin [$gate findITerm CLK]
      lassign [iterm_center $clock_pin] x y
      set trim_net [clock_buffer [$gate getName]_trim$round $trim_buffer $x [expr {$y + $gate_tap_offset}] \
                      [$clock_pin getNet]]
      $clock_pin disconnect
      $clock_pin connect $trim_net
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  incr trims $added
  estimate_parasitics -placement
}
puts [format "trunk: %d trim buffers, gate clock pins from %.1f to %.1f ps late at SS" $trims \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus LOCKED
}
unset_propagated_clock [all_clocks]

# TREES BELOW THE TAPS
# Only the tap nets get trees: the gate outputs, the free taps, and the
# pclk and mem_clk roots. The trunk above them stays as built. The tree
# builder splits the list at spaces and looks each database name up as it
# stands, so the list goes in as plain text.
set tap_nets {}
foreach gate $gates {
  lappend tap_nets [[[$gate findITerm GCLK] getNet] getName]
}
dict for {tap_net point} $free_taps {
  lappend tap_nets [$tap_net getName]
}
foreach inst [$block getInsts] {
  if {[regexp {^u_mux_(pclk\d|mem)\.u_and_or$} [$inst getName]]} {
    lappend tap_nets [[[output_iterm $inst] getNet] getName]
  }
}
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [join $tap_nets] \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# LEAF BALANCE
# Every core_clk tree is held back to the latest one. A partition's leaves
# come its own insertion after its clock pin, and a top tree's are measured
# on at most leaf_sample of its leaves, evenly spread. A top tree gets trim
# buffers at its root, after its gate, and a partition gets them ahead of its
# gate. The latest tree is taken once, before any trim.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[output_iterm $inst] getNet]
      } else {
        lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc leaf_arrival {tree} {
  lassign $tree kind object
  if {$kind eq "partition"} {
    regexp {^u_gate_port(\d)} [$object getName] -> port
    return [expr {[pin_arrival [sta::find_pin u_port$port/core_clk]] + $::partition_insertion}]
  }
  set sinks [tree_sinks $object]
  set stride [expr {max(1, [llength $sinks] / $::leaf_sample)}]
  set sample {}
  for {set index 0} {$index < [llength $sinks]} {incr index $stride} {
    lappend sample [lindex $sinks $index]
  }
  return [mean [lmap pin $sample {pin_arrival $pin}]]
}

# The loads of a net move behind a chain of trim buffers at (x, y).
proc hold_back {net count name x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set end $net
  for {set step 0} {$step < $count} {incr step} {
    set end [clock_buffer ${name}_$step $::trim_buffer $x $y $end]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $end
  }
}

set clock_tree_built 1
source constraints/${level}_func.sdc
estimate_parasitics -placement
set trees {}
foreach gate $port_gates {
  dict set trees [$gate getName] [list partition $gate]
}
foreach gate $region_gates {
  dict set trees [$gate getName] [list top [[$gate findITerm GCLK] getNet] \
    [iterm_center [$gate findITerm GCLK]]]
}
dict for {tap_net point} $free_taps {
  dict set trees [$tap_net getName] [list top $tap_net $point]
}
set latest [tcl::mathfunc::max {*}[lmap tree [dict values $trees] {leaf_arrival $tree}]]
set held 0
for {set round 0} {$round < $leaf_balance_rounds} {incr round} {
  set added 0
  dict for {name tree} $trees {
    set leaves [leaf_arrival $tree]
    set count [expr {int(round(($latest - $leaves) / $trim_step))}]
    puts [format "leaf balance %d: %-24s leaves %.1f ps, latest %.1f ps, %d trims" \
      $round $name $leaves $latest [expr {max($count, 0)}]]
    if {$count < 1} {
      continue
    }
    lassign $tree kind object point
    if {$kind eq "partition"} {
      set clock_pin [$object findITerm CLK]
      lassign [iterm_center $clock_pin] x y
      hold_back [$clock_pin getNet] $count ${name}_hold$round $x [expr {$y + $gate_tap_offset}]
    } else {
      lassign $point x y
      hold_back $object $count ${name}_hold$round $x $y
    }
    incr added $count
  }
  if {$added == 0} {
    break
  }
  incr held $added
  estimate_parasitics -placement
}
puts "trunk: $held trim buffers to hold the trees back to the latest"
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus LOCKED
}
global_connect

# TREE FIGURES
set clock_tree_built 1
source constraints/${level}_func.sdc
estimate_parasitics -placement

write_db $out/5_cts.odb
tree_report 5_cts
