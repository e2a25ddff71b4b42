source flow/common.tcl
source flow/report.tcl

# MODE SHIFT
# scan_clk runs on every tree in mode shift, so the crossings between
# functional domains become paths of one clock. They end only on
# synchronizer first stages and on D pins that scan_en deselects, and the
# shift constraints drop their hold check. Mode func bounds them by a
# data-only maximum delay, which a delay cell here would spend. The chain
# inputs, which count from the mean arrival over every tree, lose hold to
# the later core_clk registers and take a wider margin.
set clock_tree_built 1
set source 5_repair
set stage 5_shift

# A level whose shift constraints generate a clock at each root mux repairs
# one corner a session, SS and then FF. With both loaded, each generated
# clock took the fast corner's latency up to its mux at SS, which showed
# a hold miss of 189 ps from the pclk tree into the core_clk
# synchronizers that a single corner does not have (run top-cts-5).
if {[info exists ::env(SHIFT_CORNER)]} {
  set corners [list $::env(SHIFT_CORNER)]
  set source $::env(SHIFT_SOURCE)
  set stage $::env(SHIFT_STAGE)
}
read_db $out/$source.odb
read_libraries
read_sdc constraints/${level}_shift.sdc
set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CLOCK GATES
# The shift constraints hold scan_en at 1, which holds every clock gate's
# SE, and OpenSTA passes no rising edge through an ICG whose SE is held: the
# registers behind the top's 17 gates went untimed here, and sign-off read
# hold at -219.7 ps at SS on synchronizer first stages behind the merge gate
# (run top-cts-5). Where a level has clock gates, the constant moves from the
# port to the scan flops' SE pins, and the gates' SE pins stay free.
if {[llength [get_cells -quiet -filter "ref_name =~ ICG*"]]} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] \
                      -filter "direction == input && name == SE"]
  if {[llength $scan_enables] == 0} {
    error "shift hold: no scan flop SE pins found"
  }
  set_case_analysis 1 $scan_enables
  puts "shift hold: scan_en held at [llength $scan_enables] scan flop SE pins, clock gates free"
}

# SYNCHRONIZER FIRST STAGES
# Taken from the list that synthesis writes for the scan swap. Each one
# must have no hold check left in mode shift: the stage stops rather than
# delay a crossing.
set block [ord::get_db_block]
set file [open $out/1_synth.sync.txt]
set first_names {}
foreach name [split [read $file] \n] {
  if {[regexp {\.stage_q\[0\]} $name]} {
    dict set first_names $name 1
  }
}
close $file
set first_stages {}
foreach inst [$block getInsts] {
  if {[dict exists $first_names [string map {\\ {}} [$inst getName]]]} {
    lappend first_stages [$inst getName]
  }
}
if {[llength $first_stages] == 0 || [llength $first_stages] != [dict size $first_names]} {
  error "shift hold: [llength $first_stages] of [dict size $first_names] synchronizer first stages\
    of $out/1_synth.sync.txt found in the database"
}
proc first_stages_checked {first_stages} {
  set checked {}
  foreach name $first_stages {
    set pin [sta::find_pin $name/D]
    foreach path [find_timing_paths -path_delay min -to $pin] {
      lappend checked $name
      puts [format "shift hold: %s from %s (%s to %s) keeps its hold check" [get_full_name $pin] \
              [get_full_name [get_property $path startpoint]] [get_name [get_property $path startpoint_clock]] \
              [get_name [get_property $path endpoint_clock]]]
    }
  }
  if {[llength $checked]} {
    error "shift hold: [llength $checked] synchronizer first stages keep a hold check in mode shift,\
      the first [lindex $checked 0]"
  }
}
first_stages_checked $first_stages

# Crossing endpoints that the root clocks show, scan flops' D pins among
# them. A level with one shift clock shows only its first stages.
set crossing_pins [lmap name $first_stages {sta::find_pin $name/D}]
set domain_clocks [lsearch -all -inline -not [all_clocks] [get_clocks -quiet scan_clk]]
foreach clock $domain_clocks {
  set others [lsearch -all -inline -not $domain_clocks $clock]
  if {![llength $others]} {
    continue
  }
  foreach path [find_timing_paths -path_delay max -from $clock -to $others -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![llength [get_ports -quiet [get_full_name $pin]]]} {
      lappend crossing_pins $pin
    }
  }
}
set crossing_pins [lsort -unique $crossing_pins]
puts "shift hold: [llength $first_stages] synchronizer first stages without a hold check,\
  [llength $crossing_pins] crossing endpoints in all"
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [string map {\\ {}} [$inst getName]] 1
}

# First the margin of mode func, on every path, with the level's delay
# cells free as in the repair stage.
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Then the wider margin on the chain heads alone, whose inputs count from
# the mean arrival over every tree. Every other register input leaves the
# hold check for this repair alone, by a false path taken back at once; a
# wider margin there would buffer every chain link and every data path
# that mode shift times.
set targets {}
foreach bterm [$block getBTerms] {
  if {![string match "${scan_in_bus}\\\[*" [$bterm getName]]} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        dict set targets [$inst getName]/SI 1
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
set heads [dict size $targets]
set others {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {D SI} {
    set name [$inst getName]/$pin
    if {[$inst findITerm $pin] ne "NULL" && ![dict exists $targets $name]} {
      lappend others [sta::find_pin $name]
    }
  }
}
puts "shift hold: $heads chain heads at the wider margin, [llength $others] register inputs at the func margin"
if {$heads != [llength [get_ports ${scan_in_bus}*]]} {
  error "shift hold: found $heads chain heads for [llength [get_ports ${scan_in_bus}*]] chain inputs"
}
set_false_path -hold -to $others
repair_timing -hold -hold_margin $shift_hold_margin -max_utilization $max_utilization
sta::unset_path_exceptions -hold -to $others
if {[llength [find_timing_paths -path_delay min -to [lindex $others 0]]] != 1} {
  error "shift hold: the hold check did not come back after the repair"
}

# Taking the false path back also takes back the constraints' own
# exceptions to those pins, so their crossings section is applied again.
set file [open constraints/${level}_shift.sdc]
if {![regexp {\n# CROSSINGS\n(.*?)(?:\n# [A-Z][A-Z ]+\n|$)} [read $file] -> crossings]} {
  error "shift hold: constraints/${level}_shift.sdc has no CROSSINGS section"
}
close $file
eval $crossings
first_stages_checked $first_stages

# No cell that this stage added may drive a crossing endpoint.
set delayed {}
foreach pin $crossing_pins {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [string map {\\ {}} [get_full_name [get_cells -of_objects $driver]]]
    if {![dict exists $cells_before $cell]} {
      lappend delayed [get_full_name $pin]
    }
  }
}
if {[llength $delayed]} {
  error "shift hold: hold repair put a cell in front of [llength $delayed] crossing endpoints,\
    the first [lindex $delayed 0]"
}

# LEGALIZATION
# A level may widen the legalizer's search, for buffers that repair put
# over a block or in the notch.
if {[info exists legalize_displacement]} {
  detailed_placement -max_displacement $legalize_displacement
} else {
  detailed_placement
}
check_placement -verbose
global_connect

write_db $out/$stage.odb
mode_report $stage shift
