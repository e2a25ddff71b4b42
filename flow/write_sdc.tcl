source flow/common.tcl
source flow/report.tcl

# One mode a session, with the trees built and the extracted parasitics read
# first, so that the port budgets name their reference registers.
set mode $::env(SDC_MODE)
set clock_tree_built 1
read_db $out/6_final.odb
read_libraries
foreach corner $corners {
  read_spef -corner $corner $out/handoff/${top}_$corner.spef
}
read_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp $out/handoff/${top}_$mode.sdc

mode_report 6_final_$mode $mode
