source [file join [file dirname [info script]] config.tcl]

set stage $::env(DEF_STAGE)
read_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
