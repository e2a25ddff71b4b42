source flow/common.tcl
source flow/report.tcl
set clock_tree_built 1
# A level whose routed database takes an ECO names that stage's result.
set source 9_fill
if {[info exists ::env(FINAL_SOURCE)]} {
  set source $::env(FINAL_SOURCE)
}
open_checkpoint $out/$source.odb
global_connect

# NET NAMES
# Port buffering can leave a net inside the block with the name of a port
# that now sits on another net, where several ports share one driver. The
# netlist writer joins such a net to the port, so it takes a name of its own.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    puts "net names: [$net getName] renamed, its port is on [[$bterm getNet] getName]"
    $net rename "[$net getName]_internal"
  }
}

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches. The netlist
# leaves out taps and fillers, which have no function.
write_db $out/6_final.odb
write_def $out/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
file mkdir $out/handoff
write_verilog -remove_cells $physical_only $out/handoff/$top.v

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same figures, each named for the corner that reads it. Each corner reads
# its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $view_corners {
  write_spef $out/handoff/${top}_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/handoff/${top}_$corner.spef
}

tree_report 6_final
