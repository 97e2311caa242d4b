# OpenROAD session of a metric script
source [file dirname [file dirname [file normalize [info script]]]]/lib/session.tcl
source [file dirname [file normalize [info script]]]/table.tcl
set_thread_count 2
