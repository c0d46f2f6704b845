source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(UXQ_HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(UXQ_HANDOFF_DUMP)
