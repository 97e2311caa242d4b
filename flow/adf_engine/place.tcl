# Engine placement: the engine's own cells around the fixed shards, then the hop and hub figures
source [file dirname [file normalize [info script]]]/setup.tcl

# Floorplan, views and constraints
read_db $build_dir/2_floorplan.odb
read_libraries $corners
read_liberty $shard_lib
read_sdc $sdc
set_layer_rc_from_kit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Layers and cell padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_placement_padding -global -left 1 -right 1

# Port buffers
buffer_ports -inputs -outputs
set core [$block getCoreArea]

# Port cells at their pins
# Each port buffer, and the register right behind it, goes to the row
# position nearest its pin, and detailed placement makes it legal. Left
# where the placer put them, the punt buffers stood up to 300 um from their
# pins, which cost 740 ps on the last wire. Pins above a shard get the
# nearest channel or hub position.
proc nearest_row_point {x y} {
  set best ""
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
    set row_y [expr {[$box yMin]}]
    set distance [expr {abs($row_x - $x) + abs($row_y + [$box dy] / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $row_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

proc register_master {inst} {
  return [expr {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]}]
}

set pinned {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[llength [$bterm getBPins]] == 0} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [llength [$net getITerms]] != 1} continue
  set cells [list $buffer]
  set inner [[$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
  # An output register's value leaves through the inverter after its QN
  if {[$bterm getIoType] eq "OUTPUT" && [llength [$inner getITerms]] == 2} {
    foreach iterm [$inner getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match INV* [[$inst getMaster] getName]]} {
        lappend cells $inst
        set inner [[$inst findITerm A] getNet]
      }
    }
  }
  set registers {}
  foreach iterm [$inner getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $buffer && [register_master $inst] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend registers $inst
    }
  }
  if {[llength [$inner getITerms]] == 2 && [llength $registers] == 1} {
    lappend cells [lindex $registers 0]
  }
  lassign [nearest_row_point $pin_x $pin_y] x y
  foreach inst $cells {
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    lappend pinned $inst
  }
}
puts "port cells at their pins: [llength $pinned]"

# Flops at the shard chains' ends
# Each goes with its port buffer to its engine scan pin, so that the 420 ps
# outside leave a short path to the pin, and the route to the shard has the
# rest of the cycle. Detailed placement makes them legal.
proc port_side {inst end} {
  set cells [list $inst]
  set net [[$inst findITerm [expr {$end eq "in" ? "D" : "QN"}]] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set buffer ""
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master_name] && [$iterm isOutputSignal] == ($end eq "in")} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      utl::error FLW 306 "[$inst getName] reaches no port through buffers"
    }
    lappend cells $buffer
    set net [[$buffer findITerm [expr {$end eq "in" ? "A" : "Y"}]] getNet]
  }
  return [list [lindex [$net getBTerms] 0] $cells]
}
set hub_flops 0
foreach shard [get_cells -filter "ref_name == $shard_master"] {
  foreach port [concat $shard_scan_inputs $shard_scan_outputs] {
    regexp {^scan_(in|out)\[([0-9]+)\]$} $port -> end bit
    lassign [port_side [$block findInst [get_full_name $shard]_scan_${end}_$bit] $end] pin cells
    set box [[lindex [$pin getBPins] 0] getBBox]
    set x [expr {max(([$box xMin] + [$box xMax]) / 2, [$core xMin])}]
    foreach inst [lreverse $cells] {
      $inst setLocation $x [$core yMin]
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      lappend pinned $inst
    }
    incr hub_flops
  }
}
puts "scan hub flops: $hub_flops at their pins"

# Verdict station region
# The station's cells go to the strip between B2 and the notch, in the rows
# nearest the verdict pins on the notch's west edge, packed at half density
# west of the pins' own port cells, and stay there through global placement.
# In the row channel under the notch they took the tracks of the A4 to B2
# hop (r23).
set verdict_y {}
set notch_x [$core xMax]
foreach bterm [$block getBTerms] {
  if {![string match verdict_* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend verdict_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set notch_x [expr {min($notch_x, [$box xMin])}]
}
set north_east 0
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R180"} {
    set north_east [expr {max($north_east, [[$inst getBBox] xMax])}]
    set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
  }
}
set pins_middle [expr {([tcl::mathfunc::min {*}$verdict_y] + [tcl::mathfunc::max {*}$verdict_y]) / 2}]
set station_right [expr {$notch_x - round($station_port_room * $dbu)}]
set station_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $north_east && [$box yMin] >= $north_bottom && [$box xMax] <= $notch_x} {
    lappend station_rows [list [expr {abs([$box yMin] + [$box dy] / 2 - $pins_middle)}] [$box yMin] [$box xMin] $station_right]
  }
}
set station_rows [lsort -integer -increasing -index 0 $station_rows]
set at_pins_set [dict create]
foreach inst $pinned {
  dict set at_pins_set $inst 1
}
set station [lmap inst [$block getInsts] {
  if {![regexp $station_cells [$inst getName]] || [dict exists $at_pins_set $inst]} continue
  set inst
}]
if {[llength $station] == 0 || [llength $station_rows] == 0} {
  utl::error FLW 308 "verdict station: [llength $station] cells, [llength $station_rows] rows beside the pins"
}
set row_index 0
lassign [lindex $station_rows 0] distance y x right
foreach inst $station {
  set width [[$inst getMaster] getWidth]
  while {$x + $width > $right} {
    incr row_index
    if {$row_index >= [llength $station_rows]} {
      utl::error FLW 309 "verdict station: [llength $station] cells do not fit the strip beside the pins"
    }
    lassign [lindex $station_rows $row_index] distance y x right
  }
  $inst setLocation $x $y
  set x [expr {$x + 2 * $width}]
  lappend pinned $inst
}
puts "verdict station: [llength $station] cells in [expr {$row_index + 1}] rows beside the pins"

# Verdict send words
# The store's output registers go to the hub's east edge at the row
# channel, packed in the hub rows nearest it, and stay there through global
# placement, so that the store's read multiplexer is placed beside them and
# the register-to-register wire to the station has the whole cycle. Left to
# the placer, 13 of the 128 went towards the station, and the multiplexer's
# output took 370 ps of wire repeaters ahead of them (r32 placement).
set send_words [lmap inst [$block getInsts] {
  if {![regexp $send_word_cells [$inst getName]]} continue
  set inst
}]
set hub_edge [$core xMax]
set channel_y [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set hub_edge [expr {min($hub_edge, [[$inst getBBox] xMin])}]
    if {[$inst getOrient] eq "R180"} {
      set channel_y [expr {min($channel_y, [[$inst getBBox] yMin])}]
    }
  }
}
set hub_edge [expr {$hub_edge - round($shard_halo * $dbu)}]
set send_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set right [expr {min([$box xMax], $hub_edge)}]
  if {[$box xMin] < $right} {
    lappend send_rows [list [expr {abs([$box yMin] + [$box dy] / 2 - $channel_y)}] [$box yMin] [$box xMin] $right]
  }
}
set send_rows [lsort -integer -increasing -index 0 $send_rows]
set send_span [expr {round($send_word_span * $dbu)}]
set row_index 0
lassign [lindex $send_rows 0] distance y row_left x
set row_right $x
foreach inst $send_words {
  set width [[$inst getMaster] getWidth]
  while {$x - 2 * $width < max($row_left, $row_right - $send_span)} {
    incr row_index
    if {$row_index >= [llength $send_rows]} {
      utl::error FLW 310 "send words: [llength $send_words] registers do not fit the hub's edge"
    }
    lassign [lindex $send_rows $row_index] distance y row_left x
    set row_right $x
  }
  set x [expr {$x - 2 * $width}]
  $inst setLocation $x $y
  lappend pinned $inst
}
puts [format "send words: %d registers in %d rows at the hub's edge, %.1f to %.1f um from the channel" \
  [llength $send_words] [expr {$row_index + 1}] [expr {[lindex $send_rows 0 0] / double($dbu)}] \
  [expr {[lindex $send_rows $row_index 0] / double($dbu)}]]

foreach inst $pinned {
  $inst setPlacementStatus FIRM
}

# Hub fence
# During global placement the engine's logic sees only the hub: everything
# east of it is blocked, and the port cells stand pinned at their pins.
# Unfenced, the placer diverged (GPL-0305) once the overflow fell below
# about 0.3, with any bin grid, density or penalty growth tried, and,
# stopped at 0.3, it spread the logic over every strip and channel (WNS
# -1.2 ns after repair, hub 30% full). The placer's own regions gave the hub
# a negative free area, so the fence is a blockage. It goes after global
# placement, so that repair buffers and legalization can use the channels.
set hub_right [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set hub_right [expr {min($hub_right, [[$inst getBBox] xMin])}]
  }
}
set hub_right [expr {$hub_right - round($shard_halo * $dbu)}]
set fence [odb::dbBlockage_create $block $hub_right [$core yMin] [$core xMax] [$core yMax]]

# Global placement
# The buffers of the placer's timing passes are not kept. Kept, they made
# the placer diverge on this netlist, with the overflow near 0.5 after 5,000
# iterations. Electrical repair buffers the placed cells below instead.
global_placement -density $placement_density -timing_driven -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $fence

# Tie cells
# Synthesis leaves one tie cell for every constant, and one TIELOx1 drove
# 335 of shard A0's chain-end inputs (1.52 ns of slew, r14). Each load pin
# gets a tie cell of its own beside it.
set tie_ports [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TIELO* $name]} {
    dict set tie_ports $name L
  } elseif {[string match TIEHI* $name]} {
    dict set tie_ports $name H
  }
}
dict for {cell port} $tie_ports {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$cell/$port] 0]
}

# Cells that serve only far loads
# The fence holds every cell in the hub, those too whose loads all stand far
# outside it. The station's registers are placed by name, but synthesis
# leaves its multiplexers and enables unnamed, so such a cell goes to the
# mean position of its loads, and so, in turn, does each cell whose loads
# have all moved out. Port cells stay at their pins: moved by the mean of
# near and far loads, the rst_n buffer went 150 um into the die (r12
# placement). Registers stay where the placer put them, so that a register
# in the hub ahead of a long wire keeps its place, and only logic and clock
# gates move: in a first try with registers too, 10,426 cells left the hub
# along such chains. Shard pins count as no load, since the shards' own
# cells stay at their edges.
proc far_loads {inst hub_right reach} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    # A clock gate's output counts too, which isOutputSignal leaves out
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set cell [$load getInst]
      if {[[$cell getMaster] isBlock]} {
        return ""
      }
      lassign [$cell getLocation] x y
      if {$x < $hub_right} {
        return ""
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach port [$net getBTerms] {
      set box [[lindex [$port getBPins] 0] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  set x [expr {$sum_x / $count}]
  if {$x < $hub_right + $reach} {
    return ""
  }
  return [list $x [expr {$sum_y / $count}]]
}
set reach [expr {round(40.0 * $dbu)}]
set at_pins [dict create]
foreach inst $pinned {
  dict set at_pins $inst 1
}
set moved_out 0
for {set round 0} {$round < 20} {incr round} {
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED" || [$master isBlock]} continue
    if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
    if {[lindex [$inst getLocation] 0] >= $hub_right || [dict exists $at_pins $inst]} continue
    set target [far_loads $inst $hub_right $reach]
    if {$target ne ""} {
      $inst setLocation {*}$target
      incr moved
    }
  }
  incr moved_out $moved
  if {$moved == 0} break
}
puts "cells with far loads only: $moved_out moved out of the hub"

# Reset branches
# The loads of a reset net outside the hub get a driver and a net of their
# own at the root of the net's buffer tree, so that repair buffers that
# branch alone. Synthesis had hung the shards' rst_n pins at the end of a
# chain of ten buffers through the hub (-230.5 ps, r12).
proc split_far_loads {net hub_right name} {
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([[$inst getMaster] isBlock] || [lindex [$inst getLocation] 0] >= $hub_right)} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    utl::error FLW 307 "[$net getName] has no loads outside the hub"
  }

  # Root of the tree, through buffers and inverters, short of a port
  set inverted 0
  set root $net
  while 1 {
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master_name [[$driver getMaster] getName]
    set input [$driver findITerm A]
    if {$input eq "NULL" || [llength [[$input getNet] getBTerms]] > 0} break
    if {[string match BUF* $master_name]} {
      set root [[$driver findITerm A] getNet]
    } elseif {[string match INV* $master_name] || [string match CKINV* $master_name]} {
      set root [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }

  set cell [expr {$inverted ? "INVx4" : "BUFx4"}]_ASAP7_75t_[vt_tag [lindex $::vt_list 0]]
  set block [ord::get_db_block]
  set branch [odb::dbNet_create $block ${name}_far]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_far]
  [$inst findITerm A] connect $root
  [$inst findITerm Y] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus PLACED
  puts "reset branch $name: [llength $far] loads outside the hub, driven from [$root getName]"
}
set shard_reset [[[$block findInst [get_full_name [lindex [get_cells -filter "ref_name == $shard_master"] 0]]] findITerm rst_n] getNet]
split_far_loads $shard_reset $hub_right core_reset

# Scan chains of the engine's own flops, one set for each clock, folded so
# that every chain begins and ends near the scan pins in the south-west
# corner. The flops at the shard chains' ends are stitched already.
source $::flow_lib/scan.tcl
foreach {clock chains} $own_scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend flops $inst
    }
  }
  set inputs [lmap chain $chains {format {scan_in[%d]} $chain}]
  set outputs [lmap chain $chains {format {scan_out[%d]} $chain}]
  puts "scan chains on $clock: [scan_stitch $flops $inputs $outputs $port_buffer_cell folded] flops"
}
global_connect
estimate_parasitics -placement

# Electrical and timing repair, then legal positions
# Timing repair here buffers the long shard-to-shard nets for delay, which
# electrical repair alone buffers only for slew and load.
# A second pass, bounded by iterations, works on the total: the first
# alone left -537 ps and 1,578 failing endpoints, both passes -330 ps and 533.
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 5
repair_timing -setup -repair_tns 100 -max_iterations 3000 -setup_margin 10

# Repair buffers long nets where their wires cross a shard, which has no
# rows, so legalization may move a cell up to half a shard's width (50 um)
# or height (114 um) to the nearest channel
set legal_reach {60 120}
detailed_placement -max_displacement $legal_reach

# Timing repair takes out buffers that electrical repair had put on long
# nets, such as the scan chains' ends, so electrical repair runs again on
# the legal positions
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legal_reach
check_placement -verbose
optimize_mirroring

# Supply pins of the new buffers
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_stage 3_place $build_dir/reports

# Hub utilization
# Cells, taps and endcaps whose centres lie west of the shards, over the row
# area there.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $hub_right} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set right [expr {min([$box xMax], $hub_right)}]
  if {$right > [$box xMin]} {
    set row_area [expr {$row_area + ($right - [$box xMin]) * [$box dy]}]
  }
}
set all_cells 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set all_cells [expr {$all_cells + [$master getWidth] * [$master getHeight]}]
    incr cell_count
  }
}
set report [open $build_dir/reports/3_place_figures.txt w]
puts $report [format "engine cells    %d, taps and endcaps included" $cell_count]
puts $report [format "cell area       %.1f um2" [expr {$all_cells / $dbu / $dbu}]]
puts $report [format "hub cell area   %.1f um2 of %.1f um2 of rows, utilization %.1f%%" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]
puts $report [format "worst slack     %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "total negative  %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report

source $flow_dir/adf_engine/hop.tcl

write_db $build_dir/3_place.odb

# Picture
# The supply nets are hidden, so that the cells show at this width
save_image -width 3000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/place.png
