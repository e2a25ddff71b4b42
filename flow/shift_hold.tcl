source flow/common.tcl
source flow/report.tcl

# MODE SHIFT
# scan_clk runs on both trees in mode shift, so the crossings from the pclk
# tree into the core_clk synchronizers become paths of one clock with a hold
# check, which mode func drops between its asynchronous clocks. The pclk
# tree arrives earlier than the core_clk tree, so those paths need hold
# buffers. The chain inputs, which count from the mean arrival over both
# trees, lose hold to the later core_clk registers in the same way.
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

# First the margin of mode func, on every path, with the level's delay
# cells free as in the repair stage.
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Then the wider margin, only where routing took the most hold in mode
# shift: the chain heads, whose inputs count from the mean arrival over both
# trees, and the first stages of the synchronizers, which the pclk tree
# reaches earlier than the core_clk tree. Every other register input leaves
# the hold check for this repair alone, by a false path taken back at once;
# a wider margin there would buffer every chain link and every data path
# that mode shift times.
set targets {}
set block [ord::get_db_block]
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
foreach inst [$block getInsts] {
  # the database keeps the brackets of flattened names escaped
  if {[regexp {u_sync[^.]*\.stage_q\\?\[0\\?\]} [$inst getName]]} {
    dict set targets [$inst getName]/D 1
  }
}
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
puts "shift hold: $heads chain heads and [expr {[dict size $targets] - $heads}] synchronizer stages\
  at the wider margin, [llength $others] register inputs at the func margin"
if {$heads != [llength [get_ports ${scan_in_bus}*]]} {
  error "shift hold: found $heads chain heads for [llength [get_ports ${scan_in_bus}*]] chain inputs"
}
set_false_path -hold -to $others
repair_timing -hold -hold_margin $shift_hold_margin -max_utilization $max_utilization
sta::unset_path_exceptions -hold -to $others
if {[llength [find_timing_paths -path_delay min -to [lindex $others 0]]] != 1} {
  error "shift hold: the hold check did not come back after the repair"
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
