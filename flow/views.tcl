source flow/common.tcl

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The SDC leaves its drivers out for these views.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set timing_model_view 1

# The early views come from placement. The hand-off views come from the
# final database with its extracted parasitics and built trees, so that
# they carry the clock arrivals.
set source $::env(VIEW_SOURCE)
set routed [expr {$source eq "6_final"}]
set views [expr {$routed ? "$out/handoff" : $out}]
set clock_tree_built $routed
open_checkpoint $out/$source.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$routed} {
  read_spef $views/${top}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
