# Engine floorplan: outline, notch, shards, rows, taps, pins and supply grid
source [file dirname [file normalize [info script]]]/setup.tcl

# Views and netlist
foreach lef [lef_files] {
  read_lef $lef
}
read_lef $shard_lef
read_libraries $corners
read_liberty $shard_lib
read_verilog $netlist
link_design $level
read_sdc $sdc
set_layer_rc_from_kit

# Scan flops, and the engine's flops at both ends of each shard chain
source $::flow_lib/scan.tcl
puts "scan swap: [scan_swap $scan_enable] flops"
puts "scan hub flops: [scan_hub_flops $shard_master $shard_scan_inputs $shard_scan_outputs $scan_hub_flop $scan_enable]"

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  switch $direction {
    up { set steps [expr {ceil($steps - 1e-6)}] }
    down { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {round($steps) * $grid}]
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Row height from the kit's site
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    set row_height [expr {[$site getHeight] / double($dbu)}]
  }
}

# Shard outline
set shard [$db findMaster $shard_master]
set shard_width [expr {[$shard getWidth] / double($dbu)}]
set shard_height [expr {[$shard getHeight] / double($dbu)}]

# Strips on the origin grid
set hub_width [snap $hub_width $origin_grid nearest]
set shard_gap [snap $shard_gap $origin_grid down]
set access_strip [snap $access_strip $origin_grid up]
set south_strip [snap $south_strip $origin_grid up]
set shard_pitch [expr {$shard_width + $shard_gap}]

# Outline
# The notch's south edge stands at the row channel's top. Both its edges lie
# on rows or sites and on boundaries of the global router's tiles. The die's height follows from it,
# and its width is the widest of 3:2 and the two rows. A notch edge inside
# the channel left 6.5 um under it for the A4 to B2 hop and global routing
# 52,854 edges over (r11). A tile cut by the edge counts as blocked on
# every layer, which left the verdict pins in such tiles 220 edges over
# (r23, trial e13).
set south_row [expr {$hub_width + 5 * $shard_width + 4 * $shard_gap + $access_strip}]
set north_row [expr {$hub_width + 3 * $shard_width + 2 * $shard_gap + $access_strip}]
set rows_height [expr {$south_strip + 2 * $shard_height + $row_channel}]
set channel_top [expr {$south_strip + $shard_height + $row_channel}]
set notch_grid [expr {round($row_height * $dbu)}]
while {$notch_grid % round($gcell_size * $dbu) != 0} {
  incr notch_grid [expr {round($row_height * $dbu)}]
}
set notch_grid [expr {$notch_grid / double($dbu)}]
set notch_y [snap [expr {max($channel_top, $rows_height * (1 - $notch_height_share))}] $notch_grid up]
set die_height [expr {$notch_y / (1 - $notch_height_share)}]
set die_width [expr {max($south_row, $north_row / (1 - $notch_width_share), $die_height * $aspect)}]
set die_width [snap $die_width $origin_grid up]
set notch_x [snap [expr {$die_width * (1 - $notch_width_share)}] $notch_grid nearest]
if {$notch_x < $north_row} {
  set notch_x [snap $north_row $notch_grid up]
}

# The core is an L inside the die and the notch, so no row enters the notch.
# Its margins keep the outer rails and their vias off the edges.
set core_left $core_margin_x
set core_right [expr {$die_width - $core_margin_x}]
set core_bottom $core_margin_y
set core_top [expr {$die_height - $core_margin_y}]
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$notch_y - $core_margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Notch
# A hard blockage for cells, and an obstruction on every routing layer, which
# also keeps the supply grid out.
set notch [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]
odb::dbBlockage_create $block {*}$notch
foreach layer_name $notch_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$notch
}

# Shards
# South row A0 to A4 (shards 0 to 4) unrotated, west to east after the hub.
# North row B0 to B2 (shards 7 to 5) rotated by 180 degrees, B0 next to the
# hub, so that both rows turn their logic bands and bus pins to the channel.
set shards {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $shard_master} {
    lappend shards [$inst getName]
  }
}
set shards [lsort -dictionary $shards]
if {[llength $shards] != 8} {
  utl::error FLW 301 "expected 8 instances of $shard_master, found [llength $shards]"
}

# A north-row shard turned by 180 degrees has its M4 pins on the tracks when
# its origin lies half an M4 pitch off the grid. The channel then loses that
# half track.
set m4_pitch 0.048
set north_y [expr {$south_strip + $shard_height + $row_channel - $m4_pitch / 2}]
proc place_shard {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}
foreach index {0 1 2 3 4} {
  place_shard [lindex $shards $index] [expr {$hub_width + $index * $shard_pitch}] $south_strip R0
}
foreach index {7 6 5} column {0 1 2} {
  place_shard [lindex $shards $index] [expr {$hub_width + $column * $shard_pitch}] $north_y R180
}

# Every shard's bus pins on the M4 tracks
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
foreach name $shards {
  set box [[[$block findInst $name] findITerm "req_in_lane0\[0\]"] getBBox]
  if {[lsearch -integer $m4_tracks [expr {([$box yMin] + [$box yMax]) / 2}]] < 0} {
    utl::error FLW 305 "$name has its pins off the M4 tracks"
  }
}
set channel [expr {([[[$block findInst [lindex $shards 7]] getBBox] yMin] - [um [expr {$south_strip + $shard_height}]]) / double($dbu)}]
if {$channel > $row_channel} {
  utl::error FLW 304 "row channel is $channel um, more than $row_channel um"
}

# Rows and taps
cut_rows -halo_width_x $shard_halo -halo_width_y $shard_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source $flow_dir/adf_engine/pdn.tcl
source $flow_dir/adf_engine/pins.tcl

# Floorplan figures
set report [open $build_dir/floorplan.txt w]
puts $report [format "die            %8.3f x %8.3f um" $die_width $die_height]
puts $report [format "notch          x %8.3f to %8.3f, y %8.3f to %8.3f um" $notch_x $die_width $notch_y $die_height]
puts $report [format "shard          %8.3f x %8.3f um" $shard_width $shard_height]
puts $report [format "hub strip      %8.3f um" $hub_width]
puts $report [format "south strip    %8.3f um" $south_strip]
puts $report [format "shard gap      %8.3f um" $shard_gap]
puts $report [format "row channel    %8.3f um" $channel]
set a4_east [expr {[[[$block findInst [lindex $shards 4]] getBBox] xMax] / double($dbu)}]
set b2_east [expr {[[[$block findInst [lindex $shards 5]] getBBox] xMax] / double($dbu)}]
puts $report [format "strip east of A4 %6.3f um, between B2 and the notch %6.3f um" \
  [expr {$die_width - $a4_east}] [expr {$notch_x - $b2_east}]]
puts $report [format "channel east of B2 to the notch %6.3f um" [expr {$notch_y - $south_strip - $shard_height}]]
puts $report [format "strip north of the B row %6.3f um" \
  [expr {$die_height - [[[$block findInst [lindex $shards 7]] getBBox] yMax] / double($dbu)}]]
foreach name $shards {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report [format "%-24s %-5s x %8.3f to %8.3f, y %8.3f to %8.3f um" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report
puts [exec cat $build_dir/floorplan.txt]

write_db $build_dir/2_floorplan.odb
