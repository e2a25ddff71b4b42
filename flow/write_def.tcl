source flow/common.tcl
read_db $out/$::env(DEF_STAGE).odb
write_def $out/$::env(DEF_STAGE).def
