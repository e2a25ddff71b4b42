source flow/common.tcl
source flow/scan.tcl
open_netlist $out/1_synth.v

# ABC's buffers go, so that repair buffers with placement in view.
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::units)}]
}

proc on_grid {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc ceil_grid {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Instances of a master, keyed by the numbers in their names
proc instances_of {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [plain_name [$inst getName]]
    if {![regexp $pattern $name -> first second]} {
      error "$master_name instance $name does not match $pattern"
    }
    dict set found [join [lsearch -all -inline -not -exact [list $first $second] {}] ,] $inst
  }
  return $found
}

# OUTLINE
# An L: the partitions and the spine across the full width, the northwest
# region above them, and the northeast part (2W/3 by H/2) notched out for
# the capture memory controller.
set partition_master [$db findMaster ltc_port]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set channel [on_grid $channel_target $placement_grid]
set die_width [expr {2 * $west_margin + 8 * $partition_width + 7 * $channel}]
set half_height [ceil_grid [expr {$south_margin + $partition_height + $spine_height}] 2.160]
set die_height [expr {2 * $half_height}]
set notch_x [on_grid [expr {$die_width / 3.0}] $placement_grid]
set m $core_margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width 0 $die_width $half_height $notch_x $half_height \
               $notch_x $die_height 0 $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$half_height - $m}] \
                [expr {$notch_x - $m}] [expr {$half_height - $m}] [expr {$notch_x - $m}] \
                [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, notch from x %.3f and y %.3f, channel %.3f um" \
  $die_width $die_height $notch_x $half_height $channel]

# PARTITIONS
# Ports 0 to 7 from west to east along the south edge.
set partitions [instances_of ltc_port {^u_port(\d)$}]
set spine_bottom [expr {$south_margin + $partition_height}]
dict for {port inst} $partitions {
  set x [expr {$west_margin + $port * ($partition_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $south_margin] -orientation R0
}

# WINDOW SRAMS
# Four columns of four, in facing pairs with a logic channel between their
# pins. Each port's two banks stand together; ports 4 to 7 sit nearest the
# spine, the eastern port in the eastern column.
set window_master [$db findMaster fakeregfile_128x64]
set sram_width [microns [$window_master getWidth]]
set window_height [microns [$window_master getHeight]]
set column_x {}
set x $window_west_offset
foreach gap [list $sram_channel $sram_back_gap $sram_channel 0] {
  lappend column_x $x
  set x [expr {$x + $sram_width + $gap}]
}
set windows [instances_of fakeregfile_128x64 {^u_window(\d)\.u_bank(\d)\.u_ram$}]
dict for {key inst} $windows {
  lassign [split $key ,] port bank
  set column [expr {$port % 4}]
  set pair [expr {$port < 4 ? 1 : 0}]
  set row [expr {2 * $pair + $bank}]
  set x [lindex $column_x $column]
  set y [expr {$half_height + $sram_spine_gap + $row * ($window_height + $sram_stack_gap)}]
  # Pins are on the west edge in R0; columns 0, 2 and 3 turn them east (MY).
  # Column 3's banks take their data from the east, where the read data
  # mux stood beyond the column with the pins facing west, so every data
  # bit crossed the column on M6 (run top-cts-7).
  set orient [expr {$column == 1 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# CROSSING SRAMS
# Two columns of four against the notch's west inner edge, pins facing the
# channel between them, which holds the buffer's SRAM-side registers and the
# AXI W registers next to the W pins.
set crossing_master [$db findMaster fakeregfile_64x64]
set crossing_height [microns [$crossing_master getHeight]]
set east_column [expr {$notch_x - $crossing_notch_gap - $sram_width}]
set west_column [expr {$east_column - $sram_channel - $sram_width}]
# The slices come out of a generate loop (g_slice[k].u_slice) or as u_slice<k>.
set crossings [instances_of fakeregfile_64x64 {^u_capture\.(?:g_slice\[(\d)\]\.u_slice|u_slice(\d))\.u_ram$}]
dict for {slice inst} $crossings {
  set column [expr {$slice / 4}]
  set x [expr {$column ? $east_column : $west_column}]
  set y [expr {$half_height + $sram_spine_gap + ($slice % 4) * ($crossing_height + $sram_stack_gap)}]
  set orient [expr {$column ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list [on_grid $x $placement_grid] $y] -orientation $orient
}

# PINS
source flow/ltc_top/pins.tcl

# TAPS AND KEEP-OUTS
# The tap command cuts the rows around every macro by the halo.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
# The swap rebuilds each flop unplaced, so it comes before the gates' enable
# registers are placed.
swap_scan_flops $out/1_synth.sync.txt scan_en

# CLOCK ROOTS AND GATES
source flow/ltc_top/clock_cells.tcl

# NOTCH
# The outline already leaves the notch out; a hard blockage keeps the
# placer's density bins out of it too.
create_blockage -region [list $notch_x $half_height $die_width $die_height]

# SPINE DENSITY
# The spine's height is set by the east-west wires that cross it, and its
# own cells need only a few percent of its rows. At the design's density
# the placer packed the merge into it, so global route overflowed in the
# spine west of port 3. A partial blockage keeps the spine sparse, and the
# merge, decoder and timestamp counter take the northwest region instead.
# It is soft, because legalization takes any other blockage as closed to
# every cell (create_blockage left it hard when given -soft).
set spine_blockage [odb::dbBlockage_create $block 0 [expr {round($spine_bottom * $units)}] \
  [expr {round($die_width * $units)}] [expr {round($half_height * $units)}]]
$spine_blockage setMaxDensity $spine_density
$spine_blockage setSoft

write_db $out/2_floorplan.odb
stage_report 2_floorplan
