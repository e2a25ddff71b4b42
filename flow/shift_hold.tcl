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
read_db $out/5_repair.odb
read_libraries
read_sdc constraints/${level}_shift.sdc
set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# First the margin of mode func, on every path.
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Then the wider margin, on all but the links inside the chains. A link is
# timed exactly as in mode func, which repair covered already, and a wider
# margin there would buffer every one of them.
set heads {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match "${scan_in_bus}\[*" [$bterm getName]]} {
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
        dict set heads [$inst getName] 1
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
set links {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $heads [$inst getName]]} {
    lappend links [get_pins [$inst getName]/SI]
  }
}
puts "shift hold: [dict size $heads] chain heads, [llength $links] links held at the func margin"
# The links leave the hold check only for this repair, by a false path
# that is taken back at once; disabling the check arcs did not keep repair
# off them.
set_false_path -hold -to $links
repair_timing -hold -hold_margin $shift_hold_margin -max_utilization $max_utilization
sta::unset_path_exceptions -hold -to $links
if {[llength [find_timing_paths -path_delay min -to [lindex $links 0]]] != 1} {
  error "shift hold: the links' hold check did not come back after the repair"
}

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

write_db $out/5_shift.odb
mode_report 5_shift shift
