# Shard floorplan: scan flops, outline, SRAM band, rows, taps, pins and grid
source [file dirname [file normalize [info script]]]/setup.tcl
source $::flow_lib/scan.tcl

load_netlist $build_dir/1_synth.v $level $sdc $corners
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
puts "scan swap: [scan_swap $scan_enable] flops"

# Areas of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The width is that of the SRAM band: both pairs side by side, each with its
# pin channel. The height then gives 52% with the taps counted.
set map [$db findMaster $map_master]
set filter [$db findMaster $filter_master]
set map_width [expr {[$map getWidth] / double($dbu)}]
set filter_width [expr {[$filter getWidth] / double($dbu)}]
set filter_height [expr {[$filter getHeight] / double($dbu)}]
set core_width [expr {2 * ($map_width + $filter_width + $sram_channel)}]
set die_width [expr {ceil(($core_width + 2 * $core_margin_x) / $size_grid_x) * $size_grid_x}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set tap [$db findMaster $tap_cell]
set tap_width [expr {[$tap getWidth] / double($dbu)}]
set taps_per_row [expr {$core_width / $tap_distance + 2}]
set core_height [expr {($cell_area * $placement_growth + $macro_area)
  / ($core_width * $utilization - $taps_per_row * $tap_width)}]
set die_height [expr {round(($core_height + 2 * $core_margin_y - $size_offset_y) / $size_grid_y) * $size_grid_y + $size_offset_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $die_width $die_height $cell_area $macro_area]

# SRAM band
# West pair: mapping way 0 with its pins east, then filter ways 0 and 1
# stacked, pins west. East pair: filter ways 2 and 3 mirrored, pins east,
# then mapping way 1, pins west. The filter columns stand back to back in the
# middle. The mapping ways are also turned top to bottom (R180 and MX), which
# brings their read data, drawn at the foot of the pin edge, up next to the
# logic band. Their address pins go to the foot instead, since the address
# paths had about 70 ps of slack to spare. The band starts on a multiple of
# the M4 pitch, which puts the pins on tracks, and a macro turned top to
# bottom sits half a pitch higher for the same reason.
proc macros_of {master_name count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    utl::error FLW 102 "the band is drawn for $count $master_name, the netlist has [llength $names]"
  }
  return [lsort -dictionary $names]
}
lassign [macros_of $map_master 2] map_way0 map_way1
lassign [macros_of $filter_master 4] filter_way0 filter_way1 filter_way2 filter_way3
set pin_pitch [expr {[[[ord::get_db_tech] findLayer $bus_layer] getPitch] / double($dbu)}]
set band_x $core_margin_x
set band_y [expr {ceil($core_margin_y / $pin_pitch) * $pin_pitch}]
set channel [expr {($core_width - 2 * ($map_width + $filter_width)) / 2}]
set filter_west_x [expr {$band_x + $map_width + $channel}]
set filter_east_x [expr {$filter_west_x + $filter_width}]
set map_east_x [expr {$filter_east_x + $filter_width + $channel}]
set map_y [expr {$band_y + $pin_pitch / 2}]
set filter_upper_y [expr {$band_y + $filter_height + $filter_gap_pitches * $pin_pitch}]
place_macro -macro_name $map_way0 -location [list $band_x $map_y] -orientation R180
place_macro -macro_name $filter_way0 -location [list $filter_west_x $band_y] -orientation R0
place_macro -macro_name $filter_way1 -location [list $filter_west_x $filter_upper_y] -orientation R0
place_macro -macro_name $filter_way2 -location [list $filter_east_x $band_y] -orientation MY
place_macro -macro_name $filter_way3 -location [list $filter_east_x $filter_upper_y] -orientation MY
place_macro -macro_name $map_way1 -location [list $map_east_x $map_y] -orientation MX
foreach name [list $map_way0 $map_way1 $filter_way0 $filter_way1 $filter_way2 $filter_way3] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Rows
# Rows left in the pin channels are shorter than a channel, and go too, so
# the logic band above the SRAMs holds every row.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $sram_channel

# Keep-outs
# Each SRAM keeps its halo all round and the whole channel on its pin side.
# cut_rows leaves the rows just above a mapping way, which reach over the
# channel beside the taller filter stack: those rows are cut back here.
set keepouts {}
foreach name [list $map_way0 $map_way1 $filter_way0 $filter_way1 $filter_way2 $filter_way3] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] in {R0 MX}}]
  set halo [expr {round($sram_halo * $dbu)}]
  set reach [expr {round($sram_channel * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - ($west ? $reach : $halo)}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + ($west ? $halo : $reach)}] [expr {[$box yMax] + $halo}]]
}
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x_low y_low x_high y_high
    if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
    set remaining {}
    foreach span $spans {
      lassign $span left right
      if {$right <= $x_low || $left >= $x_high} {
        lappend remaining $span
        continue
      }
      if {$x_low > $left} {
        lappend remaining [list $left [expr {$left + ($x_low - $left) / $site_width * $site_width}]]
      }
      if {$x_high < $right} {
        lappend remaining [list [expr {$left + ($x_high - $left + $site_width - 1) / $site_width * $site_width}] $right]
      }
    }
    set spans $remaining
  }
  if {$spans eq [list [list [$box xMin] [$box xMax]]]} continue
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set part 0
  foreach span $spans {
    lassign $span left right
    if {$right - $left < round($sram_channel * $dbu)} continue
    odb::dbRow_create $block ${name}_$part $site $left $y $orient HORIZONTAL [expr {($right - $left) / $site_width}] $site_width
    incr part
  }
  incr trimmed
}
puts "keep-outs: $trimmed rows cut back"

# SRAM clock gates
# Each SRAM's clock gate stands on a short island of rows in the pin channel
# beside the SRAM's clock pin, so the gated clock wire stays a few microns
# long. The island is wide enough that a pair of M5 straps crosses it and
# feeds its rails. Blockages over its free sites keep other cells off it,
# since detailed placement takes a cell under a blockage as out of its row.
# Each gate is an ICGx5, for the SRAM's 25 fF clock pin.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_bottom [$core yMin]
set lowest [lindex [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] [$row getOrient]}]] 0]
proc row_orient {row} {
  lassign $::lowest y orient
  set other [expr {$orient eq "R0" ? "MX" : "R0"}]
  return [expr {($row - ($y - $::row_bottom) / $::row_height) % 2 ? $other : $orient}]
}
set island_width [expr {round($gate_island_width * $dbu) / $site_width * $site_width}]
set gate_master [$db findMaster ICGx5_ASAP7_75t_[vt_tag [lindex $vt_list 0]]]
set island_rows 2
set gate_islands {}
foreach name [list $map_way0 $map_way1 $filter_way0 $filter_way1 $filter_way2 $filter_way3] {
  set sram [$block findInst $name]
  set gate ""
  foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    utl::error FLW 104 "$name has no clock gate on its clock pin"
  }
  $gate swapMaster $gate_master
  set box [$sram getBBox]
  set halo [expr {round($sram_halo * $dbu)}]
  if {[$sram getOrient] in {R0 MX}} {
    set right [expr {([$box xMin] - $halo - [$core xMin]) / $site_width * $site_width + [$core xMin]}]
    set left [expr {$right - $island_width}]
    set side east
  } else {
    set left [expr {([$box xMax] + $halo - [$core xMin] + $site_width - 1) / $site_width * $site_width + [$core xMin]}]
    set right [expr {$left + $island_width}]
    set side west
  }
  set first_row [expr {max(0, ([[[$sram findITerm clk] getBBox] yMin] - $row_bottom) / $row_height - $island_rows / 2 + 1)}]
  for {set row $first_row} {$row < $first_row + $island_rows} {incr row} {
    odb::dbRow_create $block gate_island_[llength $gate_islands]_$row $site $left [expr {$row_bottom + $row * $row_height}] \
      [row_orient $row] HORIZONTAL [expr {($right - $left) / $site_width}] $site_width
  }
  lappend gate_islands [list $gate $left $right $first_row $side]
}
puts "gate islands: [llength $gate_islands]"

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Each gate on its island's lower row, against the end cell on its SRAM's
# side, whose tap then serves the gate's n-well too. In the middle of the
# row, with blockages over the sites around it, no fill joined it to a tap
# and sign-off's LVS found its n-well floating (r16).
foreach island $gate_islands {
  lassign $island gate left right row side
  set y [expr {$row_bottom + $row * $row_height}]
  set width [[$gate getMaster] getWidth]
  set x ""
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst eq $gate || ![$inst isPlaced] || [$other yMin] != $y} continue
    if {$side eq "east" && [$other xMax] == $right} {
      set x [expr {[$other xMin] - $width}]
    } elseif {$side eq "west" && [$other xMin] == $left} {
      set x [$other xMax]
    }
  }
  if {$x eq ""} {
    utl::error FLW 105 "no end cell on the island of [$gate getName]"
  }
  $gate setOrient [row_orient $row]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
}
foreach row [$block getRows] {
  if {![string match gate_island_* [$row getName]]} continue
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$inst isPlaced] && [$other yMin] == [$box yMin] && [$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]} {
      lappend taken [list [$other xMin] [$other xMax]]
    }
  }
  set free_from [$box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    if {$low > $free_from} {
      odb::dbBlockage_create $block $free_from [$box yMin] $low [$box yMax]
    }
    set free_from [expr {max($free_from, $high)}]
  }
  if {$free_from < [$box xMax]} {
    odb::dbBlockage_create $block $free_from [$box yMin] [$box xMax] [$box yMax]
  }
}

# Bus pins
# From the north edge down: lane 0 lookup fields (valid, hop, operation,
# payload), the lane 1 request with its -1 last, the lane 0 count sidecar,
# then the response pass-through of both lanes. Each bank's grant bits follow the fields of its
# own lane that reach the SRAMs (valid, hop, operation and index), since they
# drive the SRAM write enables.
set inputs [concat [bus_bits req_in_lane0 0 15] [bus_bits req_in_lane1 85 86] [bus_bits req_in_lane0 16 71] \
  [bus_bits req_in_lane1 0 14] [bus_bits req_in_lane1 84 84] [bus_bits req_in_lane1 15 83] \
  [bus_bits req_in_lane1 87 109] [bus_bits req_in_lane0 72 95] \
  [bus_bits rsp_in_lane0 0 159] [bus_bits rsp_in_lane1 0 159]]
set outputs [string map {_in_ _out_} $inputs]
set bus_top [expr {$die_height - $core_margin_y}]
set west_next [place_edge_pins $inputs west $bus_layer $bus_top $bus_track_step]
set east_next [place_edge_pins $outputs east $bus_layer $bus_top $bus_track_step]
if {$die_height - min($west_next, $east_next) > $bus_band} {
  utl::error FLW 103 "the bus pins reach [format %.2f [expr {$die_height - min($west_next, $east_next)}]] um below the north edge"
}

# Clock, reset and scan pins
# Just below the bus on the west edge, where the clock meets the middle of
# the logic band. Scan outputs mirror them on the east edge.
set scan_inputs [lsort -dictionary [lmap port [get_ports scan_in*] {get_name $port}]]
set scan_outputs [lsort -dictionary [lmap port [get_ports scan_out*] {get_name $port}]]
place_edge_pins [concat clk rst_n $scan_enable $scan_inputs] west $bus_layer [expr {$west_next - 1.0}] $bus_track_step
place_edge_pins $scan_outputs east $bus_layer [expr {$east_next - 1.0}] $bus_track_step

source $::flow_dir/adf_shard/pdn.tcl

write_db $build_dir/2_floorplan.odb
