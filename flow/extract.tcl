source [file dirname [info script]]/lib.tcl
load_stage $::env(EXTRACT_STAGE)
extract_layout
write_spef $::env(EXTRACT_SPEF)
