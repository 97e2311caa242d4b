# OpenROAD session procedures shared by every level
set flow_lib [file dirname [file normalize [info script]]]
set flow_dir [file dirname $flow_lib]
source $flow_lib/platform.tcl

# Threads
# Pinned, since a run repeats exactly only at one count. Stages that take
# more name it in the Makefile.
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
} else {
  set_thread_count 4
}

proc read_libraries {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [liberty_files [lindex $corners 0]] {
      read_liberty $file
    }
  }
}

# Kit views, the netlist and the constraints of a level before its floorplan
proc load_netlist {netlist top sdc corners} {
  foreach file [lef_files] {
    read_lef $file
  }
  read_libraries $corners
  read_verilog $netlist
  link_design $top
  read_sdc $sdc
  set_layer_rc_from_kit
}

# A saved stage with its libraries and constraints
proc load_stage {odb sdc corners} {
  read_db $odb
  read_libraries $corners
  read_sdc $sdc
  set_layer_rc_from_kit
}

# Wire parasitics of the kit, and the cells that repair may not use
# A level that sets signal_cap_scale scales the placement estimate's signal
# wire capacitance by it, to the extraction of its own routed database.
proc set_layer_rc_from_kit {} {
  source $::platform_dir/setRC.tcl
  if {[info exists ::signal_cap_scale]} {
    set file [open $::platform_dir/setRC.tcl]
    set text [read $file]
    close $file
    if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $text -> resistance capacitance]} {
      utl::error FLW 11 "no signal wire RC in $::platform_dir/setRC.tcl"
    }
    set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $::signal_cap_scale}]
  }
  set_dont_use [get_lib_cells $::dont_use_layout]
}

# Pins of one bus side, one to every step-th track of a horizontal layer,
# going down from the highest track at or below top (um), in list order.
# Returns the height of the lowest pin.
proc place_edge_pins {pins edge layer_name top step} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set length 0.192
  set x [expr {$edge eq "west" ? [$die xMin] / double($dbu) + $length / 2 : [$die xMax] / double($dbu) - $length / 2}]
  set limit [expr {round($top * $dbu)}]
  set tracks {}
  foreach y [lsort -integer -decreasing [[$block findTrackGrid $layer] getGridY]] {
    if {$y <= $limit} {
      lappend tracks $y
    }
  }
  set width [expr {[$layer getWidth] / double($dbu)}]
  set index 0
  foreach pin $pins {
    set y [lindex $tracks [expr {$index * $step}]]
    if {$y eq ""} {
      utl::error FLW 101 "edge $edge has no track left for $pin"
    }
    place_pin -pin_name $pin -layer $layer_name -pin_size [list $length $width] \
      -location [list $x [expr {$y / double($dbu)}]] -force_to_die_boundary
    incr index
  }
  return [expr {[lindex $tracks [expr {($index - 1) * $step}]] / double($dbu)}]
}

# Bits of a bus port, lowest first
proc bus_bits {port low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

# Timing and area at the end of a stage
proc report_stage {stage report_dir} {
  file mkdir $report_dir
  set file $report_dir/$stage.rpt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set flavours {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
    dict incr flavours $flavour
    incr total
  }
  set counts [open $file a]
  puts $counts "cells $total, without taps and macros"
  dict for {flavour count} $flavours {
    puts $counts [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  close $counts
  puts "$stage: wns [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
}
