# Flat timing tables in the format of flat_timing.tcl, with placeholder slacks, for the bus plan's cases
# Every hop and port-wire row reads 0.0 ps with no end below. DROP names
# segments whose rows are left out, and UNTIMED segments whose rows read
# "no timed path", as flat timing writes them when it finds no path.
source [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]/flow/metrics/table.tcl

set corner $::env(CORNER)
set drop [expr {[info exists ::env(DROP)] ? [split $::env(DROP) ,] : {}}]
set untimed [expr {[info exists ::env(UNTIMED)] ? [split $::env(UNTIMED) ,] : {}}]
set segments {"hub to A0" "A0 to A1" "A1 to A2" "A2 to A3" "A3 to A4" "A4 to B2" "B2 to B1" "B1 to B0"
  "B0 to hub" "descriptor wire" "verdict wire" "punt wire"}
foreach segment $segments {
  if {$segment in $drop} continue
  foreach word {setup hold} {
    if {$segment in $untimed} {
      result "$segment $word" "no timed path" "at least 0.0 ps" 0
    } else {
      result "$segment $word" "0.0 ps, 0/1 ends below" "at least 0.0 ps" 1
    }
  }
}
finish "flat timing func $corner" $::env(FLAT_DIR)/flat_timing_func_$corner.txt
