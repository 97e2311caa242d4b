# Engine pins from a table, one port to every second free track of the group's layer

# Pin groups, in order along each edge
# West edge: descriptors, centred on the row channel, which the hub logic
# between the chain's head and tail faces. South edge, from the south-west
# corner eastwards: resets, scan, punts, AXI4-Lite, and the two clocks apart
# under the gap between A1 and A2, where the clock trunks rise to the row
# channel. Notch's west edge, from the inner corner northwards: verdicts.
set axi_ports [concat \
  s_axi_awvalid s_axi_awready [bus_bits s_axi_awaddr 0 11] \
  s_axi_wvalid s_axi_wready [bus_bits s_axi_wdata 0 31] [bus_bits s_axi_wstrb 0 3] \
  s_axi_bvalid s_axi_bready [bus_bits s_axi_bresp 0 1] \
  s_axi_arvalid s_axi_arready [bus_bits s_axi_araddr 0 11] \
  s_axi_rvalid s_axi_rready [bus_bits s_axi_rdata 0 31] [bus_bits s_axi_rresp 0 1]]
set descriptor_ports [concat desc_valid desc_ready [bus_bits desc_data 0 127]]
set scan_chains [llength [get_ports scan_in*]]
set pin_groups [list \
  descriptors west M4 $descriptor_ports \
  resets south M7 {rst_n axi_rst_n} \
  scan south M7 [concat scan_en [bus_bits scan_in 0 [expr {$scan_chains - 1}]] \
    [bus_bits scan_out 0 [expr {$scan_chains - 1}]]] \
  punts south M7 [concat punt_valid punt_ready [bus_bits punt_data 0 127]] \
  axi south M7 $axi_ports \
  clocks south M7 {clk axi_clk} \
  verdicts notch M6 [concat verdict_valid verdict_ready [bus_bits verdict_data 0 127]]]

# Edges
# Each edge has a line, the direction in which its groups follow each other
# and the first position along it. Groups on one edge are 1 um apart.
set group_gap 1.0
set pin_length 0.256
set track_step 2
set channel_middle [expr {$shard_height + $row_channel / 2}]
set m4_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set descriptor_span [expr {[llength $descriptor_ports] * $track_step * $m4_pitch}]
# The verdicts stand on the notch's west edge, facing the strip between B2
# and the notch, which holds the verdict station, 6 um north of B2's bus
# pins on the same strip. In the middle of the south edge (480 um from the
# hub) the port missed by 250.7 ps at placement (r12). At the south edge's
# inner corner, pins and station sat in the row channel where the A4 to B2
# hop passes under the notch, and global route left 8,530 edges over there
# (r23).
set b2 [$block findInst [lindex $shards 5]]
set b2_pins_top 0
foreach iterm [$b2 getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  set box [$iterm getBBox]
  if {[$box xMax] >= [[$b2 getBBox] xMax]} {
    set b2_pins_top [expr {max($b2_pins_top, [$box yMax])}]
  }
}
set verdict_start [expr {max($notch_y + 2.0, $b2_pins_top / double($dbu) + 6.0)}]
set edges [dict create \
  west [list 0 -1 [expr {$channel_middle + $descriptor_span / 2}]] \
  south [list 0 1 1.0] \
  notch [list $notch_x 1 $verdict_start]]

set trunk_gap_x [expr {([[[$block findInst [lindex $shards 1]] getBBox] xMax] + [[[$block findInst [lindex $shards 2]] getBBox] xMin]) / 2.0 / $dbu}]
set group_starts [dict create clocks [expr {$trunk_gap_x - 0.5}]]

# Tracks of a layer across an edge that keep clear of its supply straps
proc free_tracks {layer edge} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid $layer]
  set across [expr {$edge in {west notch} ? [$grid getGridY] : [$grid getGridX]}]
  set clearance [expr {[$layer getWidth] + [$layer getSpacing]}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne [$layer getName]} continue
        if {$edge in {west notch}} {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  set tracks {}
  foreach track $across {
    set free 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $track
    }
  }
  return [lsort -integer -unique $tracks]
}

# Placement
set next_position {}
foreach {group edge layer_name ports} $pin_groups {
  set layer [$tech findLayer $layer_name]
  lassign [dict get $edges $edge] line direction start
  if {[dict exists $group_starts $group]} {
    set start [dict get $group_starts $group]
  } elseif {[dict exists $next_position $edge]} {
    set start [dict get $next_position $edge]
  }
  set tracks {}
  foreach track [free_tracks $layer $edge] {
    if {($track - [um $start]) * $direction >= 0} {
      lappend tracks $track
    }
  }
  if {$direction < 0} {
    set tracks [lreverse $tracks]
  }
  set width [expr {[$layer getWidth] / double($dbu)}]
  set index 0
  foreach port $ports {
    set along [lindex $tracks [expr {$index * $track_step}]]
    if {$along eq ""} {
      utl::error FLW 302 "no free $layer_name track left on the $edge edge for $port"
    }
    set along [expr {$along / double($dbu)}]
    if {$edge eq "west"} {
      set x [expr {$pin_length / 2}]
      set y $along
      set size [list $pin_length $width]
    } elseif {$edge eq "south"} {
      set x $along
      set y [expr {$pin_length / 2}]
      set size [list $width $pin_length]
    } else {
      set x [expr {$line - $pin_length / 2}]
      set y $along
      set size [list $pin_length $width]
    }
    place_pin -pin_name $port -layer $layer_name -location [list $x $y] -pin_size $size
    incr index
  }
  dict set next_position $edge [expr {$along + $direction * $group_gap}]
}

# Every signal port has its pin
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} continue
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 303 "port [$bterm getName] has no pin"
  }
}

# Pin order as placed, for the documents of the neighbouring partitions
set file [open $build_dir/pins.csv w]
puts $file "group,port,edge,layer,x_um,y_um"
foreach {group edge layer_name ports} $pin_groups {
  foreach port $ports {
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    puts $file [format "%s,%s,%s,%s,%.3f,%.3f" $group $port $edge [[$box getTechLayer] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $file
