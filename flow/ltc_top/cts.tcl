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
# and then north or south, the last one at the far end, or count buffers
# evenly where a count is given. The output net of the last buffer is
# returned.
proc trunk_wire {name from to input_net {count ""}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  if {$count eq ""} {
    set count [expr {max(1, int(ceil($length / $::trunk_spacing - 1e-6)))}]
  }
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

# PORT BUFFERS
# Every port meets a buffer at its pin. An output whose net holds only a
# buffer or a tie keeps it, since buffer_ports skips a net that is
# dont_touch. The clock pins take a large buffer each, so that a port's
# driver sees one input and the root mux a sharp edge.
set core [$block getCoreArea]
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
buffer_ports -outputs -buffer_cell $port_buffer
foreach net $held_nets {
  $net setDoNotTouch 0
}
proc pin_location {bterm} {
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$::core xMin]), [$::core xMax]) / double($::units)}]
  set y [expr {min(max([$pin yCenter], [$::core yMin]), [$::core yMax] - round($::row_height * $::units)) / double($::units)}]
  return [list $x $y]
}
set inputs 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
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
  set cell [expr {[regexp {^(core_clk|mem_clk|pclk\d|scan_clk)$} $port] ? $clock_pin_buffer : $port_buffer}]
  insert_buffer -net $port -buffer_cell $cell -location [pin_location $bterm] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_pin_net
  incr inputs
}
puts "port buffers: [llength $held_nets] outputs kept their buffer or tie, $inputs inputs buffered"
source flow/ltc_top/names.tcl
unbracket_names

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
# The register goes next to the gate and its inverter last in the row. Once
# the trees are built, its inverter is also dont_touch (ENABLE CHAINS below).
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

# CONFIGURATION PORT REGISTERS
# The configuration inputs' budget counts from the registers' mean clock
# arrival with no minimum delay outside, so hold at FF rests on the path
# inside alone. Against the 5% derates on about 440 ps of clock at FF, the
# registers that placement put within 80 um of their pins missed hold by up
# to 42 ps after the trees (top-rt-3's database), and the stages' hold
# repair gave them HB4xp67 delay cells, which cost 130 ps each at SS for 51
# ps at FF and left those inputs 113.6 ps short of setup at sign-off. A
# wire costs the same at SS as at FF: each register that an input reaches
# through buffers alone moves east, to cfg_register_reach um of Manhattan
# distance from its pin, and legalization below places it there. Hold there
# is met by the wire (cfg_in_data[2], 160 um from its pin with no delay
# cell, read +35.8 ps at FF and +82.9 ps of setup at SS after top-rt-3's
# trees).
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return ""
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[output_iterm $inst] getNet]
  }
  return ""
}
set cfg_moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^cfg_} [$bterm getName]]} {
    continue
  }
  set register [port_register $bterm]
  if {$register eq ""} {
    continue
  }
  set pin [$bterm getBBox]
  if {[$pin xMin] > [[$block getDieArea] xMin]} {
    error "[$bterm getName] is not on the west edge, where the registers' move east assumes it"
  }
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$register getLocation] x y
  set reach [expr {round($cfg_register_reach * $units)}]
  set wanted [expr {$px + $reach - abs($y - $py)}]
  if {abs($x - $px) + abs($y - $py) >= $reach || $wanted <= $x} {
    continue
  }
  $register setLocation $wanted $y
  incr cfg_moved
}
puts "configuration port registers: $cfg_moved moved to $cfg_register_reach um from their pins"

# TRUNK
# core_clk runs from the root mux east along the spine's middle row, with a
# buffer at most every trunk_spacing um, as far as trunk_reach. Each partition
# gate takes a tap from the stretch above it, the gates at the east end from
# the last one, and the window and merge gates a balanced branch north from
# the stretch under their middle.
set trunk_cells {}
set branch_points {}
set root_driver [$block findInst u_mux_core.u_and_or]
set root_net [[output_iterm $root_driver] getNet]
lassign [iterm_center [output_iterm $root_driver]] root_x root_y
set row_y $root_y
set start_x [expr {$root_x + 1.0}]
set trunk_net [clock_buffer trunk_root $trunk_buffer $start_x $row_y $root_net]
set stretches [list [list $start_x $trunk_net]]
set end_x [expr {$root_x + $trunk_reach}]
set count [expr {int(ceil(($end_x - $start_x) / $trunk_spacing - 1e-6))}]
set net $trunk_net
for {set step 1} {$step <= $count} {incr step} {
  set x [expr {$start_x + ($end_x - $start_x) * $step / $count}]
  set net [clock_buffer trunk_east_$step $trunk_buffer $x $row_y $net]
  lappend stretches [list $x $net]
}

proc stretch_at {x} {
  set found [lindex $::stretches 0 1]
  foreach stretch $::stretches {
    lassign $stretch start net
    if {$start <= $x + 1e-6} {
      set found $net
    }
  }
  return $found
}

foreach gate $port_gates {
  set clock_pin [$gate findITerm CLK]
  lassign [iterm_center $clock_pin] x y
  set name trunk_[lindex [split [$gate getName] .] 0]
  set tap [trunk_wire $name [list $x $row_y] [list $x [expr {$y + $gate_tap_offset}]] [stretch_at $x]]
  $clock_pin disconnect
  $clock_pin connect $tap
}

set region_xs {}
set region_ys {}
foreach gate $region_gates {
  lassign [iterm_center [$gate findITerm CLK]] x y
  lappend region_xs $x
  lappend region_ys $y
}
set region_middle [list [mean $region_xs] [mean $region_ys]]
set region_x [lindex $region_middle 0]
set north_net [trunk_wire trunk_north [list $region_x $row_y] $region_middle [stretch_at $region_x]]
branch trunk_region $north_net $region_middle $region_gates ""

# FREE TAPS
# The top's registers on the free trunk go to the nearest tap: one beside
# each trunk buffer and one at each of the region branch's first points.
# The spine registers move to their ports' free lines below.
set free_taps {}
set index 0
foreach stretch $stretches {
  lassign $stretch x net
  set tap_net [clock_buffer free_trunk_$index $free_tap_buffer $x [expr {$row_y - $trunk_track_offset}] $net]
  dict set free_taps $tap_net [list $x $row_y]
  incr index
}
foreach name {trunk_regionw trunk_regione} {
  if {[dict exists $branch_points $name]} {
    lassign [dict get $branch_points $name] point net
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

# LEGALIZATION OF THE TRUNK
# Trunk buffers and enable registers are legalized once and then locked, so
# that the trees and later stages build around them.
detailed_placement
foreach inst [concat $trunk_cells $enable_registers] {
  $inst setPlacementStatus LOCKED
}
global_connect

# GATE BALANCE
# A gate whose clock pin is reached more than half a trim buffer before the
# latest one gets a trim buffer ahead of its pin, and this repeats until none
# does. The latest arrival is taken once, before any trim, so that a trim
# which overshoots does not raise it.
set clock_tree_built 1
source constraints/${level}_func.sdc
estimate_parasitics -placement
proc pin_arrival {pin {wanted core_clk}} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set late 0.0
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner edge
    if {$clock eq $wanted && $corner eq "SS"} {
      set late [expr {$seconds * 1e12}]
    }
  }
  return $late
}
proc gate_arrival {gate} {
  return [pin_arrival [sta::find_pin [$gate getName]/CLK]]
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

# GATED LINES AND FREE LINES
# Each gate's output runs on a line of trunk buffers to its region: the
# partition's core_clk pin, or the middle of the window or merge registers.
# The line starts with a buffer at the gate. Each port's spine registers
# take a free line that splits from the gate's own tap beside the gate and
# runs along the gated line with the same buffers to the partition's pin,
# so that both sides of the partition boundary share their route.
proc line_wire {name from to count input_net} {
  set net [clock_buffer ${name}_0 $::trunk_buffer {*}$from $input_net]
  return [trunk_wire $name $from $to $net $count]
}
proc line_count {from to} {
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  return [expr {max(1, int(ceil($length / $::trunk_spacing - 1e-6)))}]
}
proc move_loads {net new_net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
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
proc sink_middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [mean $xs] [mean $ys]]
}

set lines {}
set free_lines {}
foreach gate $port_gates {
  regexp {^u_gate_port(\d)} [$gate getName] -> port
  set partition [$block findInst u_port$port]
  set gate_net [[$gate findITerm GCLK] getNet]
  lassign [iterm_center [$gate findITerm GCLK]] gate_x gate_y
  lassign [iterm_center [$partition findITerm core_clk]] pin_x pin_y
  set lane_y $gate_y
  set from [list $gate_x $lane_y]
  set to [list $pin_x [expr {$pin_y + $gate_tap_offset}]]
  set count [line_count $from $to]
  set gated_start [odb::dbNet_create $block gline_port${port}_in]
  $gated_start setSigType CLOCK
  move_loads $gate_net $gated_start
  set end [line_wire gline_port$port $from $to $count $gate_net]
  move_loads $gated_start $end
  odb::dbNet_destroy $gated_start
  dict set lines $port [list $gate_net $end]

  set split_net [clock_buffer free_split_port$port $trim_buffer $gate_x [expr {$gate_y + 2 * $gate_tap_offset}] \
                   [[$gate findITerm CLK] getNet]]
  set free_from [list $gate_x [expr {$lane_y + $trunk_track_offset}]]
  set free_to [list $pin_x [expr {$pin_y + $gate_tap_offset + $trunk_track_offset}]]
  set free_end [line_wire fline_port$port $free_from $free_to $count $split_net]
  dict set free_lines $port [list $split_net $free_end]
}

# Spine registers of each port onto its free line, those above their
# partition only. The rest of a port's spine stands at the merge's inputs
# and keeps the nearest free tap.
set spine_moved 0
dict for {tap_net point} $free_taps {
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]
        || ![regexp {^u_spine(\d)\.} [[$iterm getInst] getName] -> port]} {
      continue
    }
    set box [[$block findInst u_port$port] getBBox]
    lassign [iterm_center $iterm] x y
    if {$x >= [microns [$box xMin]] - $channel_target && $x <= [microns [$box xMax]] + $channel_target
        && $y < [microns [$box yMax]] + $spine_height} {
      $iterm disconnect
      $iterm connect [lindex [dict get $free_lines $port] 1]
      incr spine_moved
    }
  }
}
puts "lines: [dict size $lines] gated lines, $spine_moved spine register clock pins on the free lines"

# Window and merge gates: one line to the middle of their sinks
foreach gate $region_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set from [iterm_center [$gate findITerm GCLK]]
  set to [sink_middle $loads]
  set gated_start [odb::dbNet_create $block gline_[lindex [split [$gate getName] .] 0]_in]
  $gated_start setSigType CLOCK
  move_loads $gate_net $gated_start
  set end [line_wire gline_[lindex [split [$gate getName] .] 0] $from $to [line_count $from $to] $gate_net]
  move_loads $gated_start $end
  odb::dbNet_destroy $gated_start
  dict set lines [$gate getName] [list $gate_net $end]
}

detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus LOCKED
}

# PARTITION PIN BALANCE
# Each gated line gets trim buffers after its gate until its partition's pin
# is reached within half a trim of the latest, and the free line beside it
# the same number after its split.
estimate_parasitics -placement
proc partition_pin_arrival {port} {
  return [pin_arrival [sta::find_pin u_port$port/core_clk]]
}
set latest [tcl::mathfunc::max {*}[lmap port [dict keys $free_lines] {partition_pin_arrival $port}]]
set padded 0
for {set round 0} {$round < 10} {incr round} {
  set added 0
  foreach port [dict keys $free_lines] {
    set arrival [partition_pin_arrival $port]
    if {$latest - $arrival <= $trim_step / 2.0} {
      continue
    }
    set gate [$block findInst u_gate_port$port.u_icg]
    lassign [iterm_center [$gate findITerm GCLK]] x y
    hold_back [lindex [dict get $lines $port] 0] 1 gline_port${port}_pad$round $x $y
    hold_back [lindex [dict get $free_lines $port] 0] 1 fline_port${port}_pad$round $x \
      [expr {$y + 2 * $gate_tap_offset}]
    incr added
  }
  if {$added == 0} {
    break
  }
  incr padded $added
  estimate_parasitics -placement
}
set pin_arrivals [lmap port [dict keys $free_lines] {partition_pin_arrival $port}]
puts [format "lines: %d pads, partition pins from %.1f to %.1f ps at SS" $padded \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals]]
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus LOCKED
}
unset_propagated_clock [all_clocks]

# TREES BELOW THE TAPS
# Only the line ends and free taps get trees, and the pclk and mem_clk roots.
# The trunk and lines above them stay as built. The tree builder splits the
# list at spaces and looks each database name up as it stands, so the list
# goes in as plain text.
set tap_nets {}
dict for {name line} $lines {
  if {![string is integer -strict $name]} {
    lappend tap_nets [[lindex $line 1] getName]
  }
}
dict for {port line} $free_lines {
  lappend tap_nets [[lindex $line 1] getName]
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
  -balance_levels \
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
# buffers at its root. A partition gets them after its gate, and its free
# line the same number after its split, which then waits a round. The
# latest tree is taken once, before any trim.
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
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc is_macro {iterm} {
  return [string match fakeregfile* [[[$iterm getInst] getMaster] getName]]
}
proc register_mean {net clock} {
  set registers {}
  foreach iterm [tree_sinks $net] {
    if {![is_macro $iterm]} {
      lappend registers $iterm
    }
  }
  set stride [expr {max(1, [llength $registers] / $::leaf_sample)}]
  set arrivals {}
  for {set index 0} {$index < [llength $registers]} {incr index $stride} {
    lappend arrivals [pin_arrival [sta_pin [lindex $registers $index]] $clock]
  }
  return [mean $arrivals]
}
proc leaf_arrival {tree} {
  lassign $tree kind object
  if {$kind eq "partition"} {
    return [expr {[partition_pin_arrival $object] + $::partition_insertion}]
  }
  return [register_mean $object core_clk]
}

set clock_tree_built 1
source constraints/${level}_func.sdc
estimate_parasitics -placement
set trees {}
dict for {port line} $free_lines {
  dict set trees partition$port [list partition $port]
  dict set trees spine$port [list top [lindex $line 1] $port]
}
dict for {name line} $lines {
  if {![string is integer -strict $name]} {
    dict set trees $name [list top [lindex $line 1]]
  }
}
dict for {tap_net point} $free_taps {
  dict set trees [$tap_net getName] [list top $tap_net]
}
set latest [tcl::mathfunc::max {*}[lmap tree [dict values $trees] {leaf_arrival $tree}]]
set held 0
for {set round 0} {$round < $leaf_balance_rounds} {incr round} {
  set added 0
  set waiting {}
  dict for {name tree} $trees {
    lassign $tree kind object port
    if {$kind eq "top" && $port ne "" && [lsearch -exact $waiting $port] >= 0} {
      continue
    }
    set leaves [leaf_arrival $tree]
    set count [expr {int(round(($latest - $leaves) / $trim_step))}]
    puts [format "leaf balance %d: %-28s leaves %.1f ps, latest %.1f ps, %d trims" \
      $round $name $leaves $latest [expr {max($count, 0)}]]
    if {$count < 1} {
      continue
    }
    if {$kind eq "partition"} {
      set gate [$block findInst u_gate_port$object.u_icg]
      lassign [iterm_center [$gate findITerm GCLK]] x y
      hold_back [lindex [dict get $lines $object] 0] $count gline_port${object}_hold$round $x $y
      hold_back [lindex [dict get $free_lines $object] 0] $count fline_port${object}_hold$round $x \
        [expr {$y + 2 * $gate_tap_offset}]
      lappend waiting $object
    } else {
      set driver [output_iterm_of_net $object]
      lassign [iterm_center $driver] x y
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

# CROSSING SRAM CLOCK PINS
# The tree builder reaches an SRAM's clock pin straight from its root, well
# before the registers. Each crossing SRAM's clock pins, on the merge tree
# and on mem_clk, get trim buffers beside them until they are within half a
# trim of their tree's register mean.
set macro_trims 0
set macro_chains 0
set macro_roots {}
lappend macro_roots [list [lindex [dict get $lines u_gate_merge.u_icg] 1] core_clk]
lappend macro_roots [list [[output_iterm [$block findInst u_mux_mem.u_and_or]] getNet] mem_clk]
set macro_means {}
foreach root $macro_roots {
  lassign $root net clock
  lappend macro_means [register_mean $net $clock]
}
for {set round 0} {$round < $leaf_balance_rounds} {incr round} {
  set added 0
  foreach root $macro_roots mean $macro_means {
    lassign $root net clock
    foreach iterm [tree_sinks $net] {
      if {![is_macro $iterm]} {
        continue
      }
      set count [expr {int(round(($mean - [pin_arrival [sta_pin $iterm] $clock]) / $trim_step))}]
      if {$count < 1} {
        continue
      }
      lassign [iterm_center $iterm] x y
      set end [$iterm getNet]
      for {set step 0} {$step < $count} {incr step} {
        set end [clock_buffer macro_trim_${macro_chains}_$step $trim_buffer [expr {$x - 1.0}] $y $end]
      }
      $iterm disconnect
      $iterm connect $end
      incr macro_chains
      incr macro_trims $count
      incr added $count
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "trunk: $macro_trims trim buffers ahead of SRAM clock pins"
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus LOCKED
}
global_connect

# TRUNK WIRES
# The trunk and the gated and free lines take three times the width and
# twice the spacing on M6 and M7, to cut their resistance. The deck bars a
# width that is an even multiple of the minimum on M6 and M7 (M6.W.3,
# M7.W.3): at twice the width, top-rt-6's sign-off DRC found one M6 piece
# 64 nm tall at (195.6, 137.9) um, a trunk wire's end without a via's pad.
create_ndr -name trunk_rule -spacing "$trunk_rule_layers *2" -width "$trunk_rule_layers *3"
set wide_nets 0
foreach net [$block getNets] {
  if {[regexp {^(trunk_|gline_|fline_).*_clk$} [$net getName]]} {
    assign_ndr -ndr trunk_rule -net [$net getName]
    incr wide_nets
  }
}
puts "trunk: $wide_nets nets on the wide rule"

# ENABLE CHAINS
# The locked inverters of the enable chains become dont_touch: a later
# repair that sized one up in place overlapped the next cell in its row
# (DPL-0033 in the ECO's legalization of run top-grt-5). The registers stay
# free, since the tree builder connects their clock pins and repair buffers
# their scan pins (RSZ-3006 on a dont_touch SE pin).
# A hold buffer on an inverter's input net could drive only the locked
# inverter, and the hold repair stopped there with RSZ-3009 on the path
# through it into a spine's port_edge register (top-rt-6). That net is
# locked too, and its other loads (the next scan input) move behind a buffer
# of their own, which the hold repair can still delay: with the whole net
# locked, eight such scan inputs kept 13 ps hold misses at FF.
set fixed_inverters 0
set split_loads 0
foreach inst $enable_registers {
  if {![regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  set net [[$inst findITerm A] getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend others $iterm
    }
  }
  if {[llength $others]} {
    set name [$inst getName]_split
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
    set branch [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $branch
    }
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split_loads [llength $others]
  }
  $net setDoNotTouch 1
  incr fixed_inverters
}
detailed_placement
puts "enable chains: $fixed_inverters locked inverters and input nets dont_touch,\
  $split_loads other loads behind their own buffers"

# NOTCH EDGE
# The AXI W pins on the notch's west edge move to their routing layer
# (route_pin_layers), and the routing keep-out along the edge and the strip
# along the whole edge (flow/ltc_top/notch.tcl) stand from here on, so that
# global and detailed route keep off them.
source flow/ltc_top/notch.tcl
notch_pin_layers
notch_keepout
notch_edge_strip

# TREE FIGURES
set clock_tree_built 1
source constraints/${level}_func.sdc
estimate_parasitics -placement

write_db $out/5_cts.odb
tree_report 5_cts
