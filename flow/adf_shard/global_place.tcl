# Shard global placement and scan chains, held to its constraints, macros and supply
source [file dirname [file normalize [info script]]]/setup.tcl
source $::flow_lib/scan.tcl
source $::flow_lib/checks.tcl

load_stage $build_dir/2_floorplan.odb $sdc $corners
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Synthesis buffers go, port buffers come
# ABC's buffers were sized without wires. The placer's timing mode and
# repair_design buffer again from placed distances.
remove_buffers
buffer_ports -inputs -outputs

# Global placement
# Cells fill only the logic band, about 40% of it, so a target density of
# 0.6 keeps the logic near the pins and the channel mouths. The timing mode
# pays here: without it the shard placed with more than twice the negative
# slack.
global_placement -timing_driven -routability_driven -density 0.60

# Output stations
# The output budget leaves 120 ps from a station register to its pin, the
# input side 485 ps. Each station register is upsized and goes in line with
# its output pin, behind its port buffer and any buffer or inverter between
# them.
# Packed against the edge, two stations a row on pins every second track,
# they left the router no room: it stopped at 549 violations there. They
# now stand in four columns 4 um apart, pin by pin in turn, from 1.5 um
# inside the core edge. Detailed placement makes them legal.
set station_columns 4
set station_pitch 4.0
set station_inset 1.5
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set station_master [[ord::get_db] findMaster $station_flop]
set stations 0
set others {}
foreach port [$block getBTerms] {
  if {![regexp {^(req|rsp)_out_lane} [$port getName]]} {
    continue
  }
  set buffer [driver_of [$port getNet]]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    dict incr others [expr {$buffer eq "" ? "none" : [[$buffer getMaster] getName]}]
    continue
  }
  set cells [list $buffer]
  set station [driver_of [[$buffer findITerm A] getNet]]
  while {$station ne "" && [regexp {^(BUF|INV)} [[$station getMaster] getName]]} {
    lappend cells $station
    set station [driver_of [[$station findITerm A] getNet]]
  }
  if {$station eq "" || ![string match SDFH* [[$station getMaster] getName]]} {
    dict incr others [expr {$station eq "" ? "none" : [[$station getMaster] getName]}]
    continue
  }
  $station swapMaster $station_master
  lappend cells $station
  set pin [[lindex [$port getBPins] 0] getBBox]
  set column [expr {$stations % $station_columns}]
  set x [expr {[[$block getCoreArea] xMax] - round(($station_inset + $column * $station_pitch) * $dbu)}]
  foreach inst $cells {
    set master [$inst getMaster]
    set x [expr {$x - [$master getWidth]}]
    $inst setLocation $x [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  }
  incr stations
}
puts "output stations: $stations in $station_columns columns by their pins, constant or other drivers: $others"

# Scan chains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set scan_inputs [bus_bits scan_in 0 [expr {$scan_chains - 1}]]
set scan_outputs [bus_bits scan_out 0 [expr {$scan_chains - 1}]]
puts "scan chains: [scan_stitch $flops $scan_inputs $scan_outputs $port_buffer_cell] flops"

# Tie cells, one per load
foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]] 0]
}

# Supply pins of the new buffers and ties
global_connect

# Checks
# The chains are stitched now, so every scan input must reach an SI pin.
estimate_parasitics -placement
check_constraints $build_dir/reports/3_1_check_setup.rpt
check_macros
check_supply {VDD VSS} global
report_stage 3_1_global_place $build_dir/reports

write_db $build_dir/3_1_global_place.odb
