# Engine clocks: clk trunk and balanced distribution to the shards, register trees hung at the shards' arrival, axi_clk on a twin
source [file dirname [file normalize [info script]]]/setup.tcl

load_engine_stage $build_dir/3_place.odb $sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set lvt [vt_tag [lindex $vt_list 0]]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_$lvt]
set leaf_master [$db findMaster BUFx8_ASAP7_75t_$lvt]
set built {}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::built $inst
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc late_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Sinks
set clock_net [[$block findBTerm clk] getNet]
set shard_pins {}
set clk_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend shard_pins $iterm
  } else {
    lappend clk_sinks $iterm
  }
}
if {[llength $shard_pins] != 8} {
  utl::error FLW 802 "clk reaches [llength $shard_pins] shard clock pins, not 8"
}
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_sinks [$axi_net getITerms]
foreach iterm [concat $shard_pins $clk_sinks $axi_sinks] {
  $iterm disconnect
}

# Geometry
set south_top 0
set south_bottom [[$block getDieArea] yMax]
set north_bottom [[$block getDieArea] yMax]
set hub_right [[$block getDieArea] xMax]
foreach iterm $shard_pins {
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  set hub_right [expr {min($hub_right, [$box xMin])}]
}
set channel_y [expr {($south_top + $north_bottom) / 2}]

# Distribution
# A binary tree along the row channel: the shard pins sorted west to east
# are halved at every level, and each node stands midway between its two
# children, so both branches of a node are equally long. Each shard pin has
# a leaf buffer beside it, in the hub or the gap next to the pin.
proc node_x {pins} {
  if {[llength $pins] == 1} {
    return [lindex [pin_center [lindex $pins 0]] 0]
  }
  set half [expr {[llength $pins] / 2}]
  return [expr {([node_x [lrange $pins 0 $half-1]] + [node_x [lrange $pins $half end]]) / 2}]
}

proc distribute {input pins name} {
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    set shard [$pin getInst]
    lassign [pin_center $pin] x y
    set offset [um [expr {$::shard_halo + 1.0}]]
    if {$x <= [[$shard getBBox] xMin]} {
      set x [expr {$x - $offset - [$::leaf_master getWidth]}]
    } else {
      set x [expr {$x + $offset}]
    }
    set net [add_buffer $name $::leaf_master $x $y $input]
    $pin connect $net
    dict set ::tree_nets $name $net
    return
  }
  set net [add_buffer $name $::trunk_master [node_x $pins] $::channel_y $input]
  dict set ::tree_nets $name $net
  set half [expr {[llength $pins] / 2}]
  distribute $net [lrange $pins 0 $half-1] ${name}_0
  distribute $net [lrange $pins $half end] ${name}_1
}

set shard_pins [lsort -command {apply {{a b} {expr {[lindex [pin_center $a] 0] - [lindex [pin_center $b] 0]}}}} $shard_pins]
set root_x [node_x $shard_pins]

# Trunk
# From the clk pin on the south edge straight up the gap under the root to
# the row channel, with a buffer every trunk step.
set tree_nets [dict create]
proc trunk {port prefix x_offset} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  lassign [pin_center [lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0]] x y
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 + $x_offset}]
  set y [[[ord::get_db_block] getCoreArea] yMin]
  set steps [expr {int(ceil(($::channel_y - $y) / double([um $::trunk_step])))}]
  for {set step 0} {$step < $steps} {incr step} {
    set net [add_buffer ${prefix}_trunk_$step $::trunk_master $x [expr {$y + $step * ($::channel_y - $y) / $steps}] $net]
  }
  return $net
}
set trunk_top [trunk clk clk 0]
distribute $trunk_top $shard_pins clk_node
puts [format "clock: clk trunk to %.1f um, root at %.1f um in the row channel" \
  [expr {$channel_y / double($dbu)}] [expr {$root_x / double($dbu)}]]

# Register trees
# The engine's clk registers fall into groups by place: the hub west of the
# shards, the verdict station at the notch, and the south strip under the
# shards with the punt and scan registers. Each group has a root buffer at
# its centre and a tree of its own, and axi_clk's registers one more.
proc group_of {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[regexp $::station_cells [$inst getName]]} {
    return station
  } elseif {$y < $::south_bottom} {
    return south
  } elseif {$x < $::hub_right} {
    return hub
  }
  return other
}
set groups [dict create]
foreach iterm $clk_sinks {
  dict lappend groups [group_of $iterm] $iterm
}

# A register outside every group joins the nearest one
proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
set centres [dict create]
dict for {group iterms} $groups {
  if {$group ne "other"} {
    dict set centres $group [centre $iterms]
  }
}
if {[dict exists $groups other]} {
  foreach iterm [dict get $groups other] {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    dict for {group point} $centres {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    dict lappend groups $best $iterm
  }
  dict unset groups other
}
dict set groups axi $axi_sinks
dict for {group iterms} $groups {
  puts "clock: group $group, [llength $iterms] sinks"
}

set group_roots [dict create]
set tree_roots {}
dict for {group iterms} $groups {
  lassign [centre $iterms] x y
  set input [expr {$group eq "axi" ? $axi_net : $trunk_top}]
  set net [add_buffer clk_${group}_root $trunk_master $x $y $input]
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set group_roots $group [net_driver $net]
  lappend tree_roots [$net getName]
}

# Gated clocks below the engine's clock gates get trees of their own
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_roots [$gated getName]
    }
  }
}

set clock_buffers {}
foreach size {BUFx4 BUFx8 BUFx12f} {
  lappend clock_buffers ${size}_ASAP7_75t_$lvt
}
clock_tree_synthesis -clk_nets [join $tree_roots " "] -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -balance_levels
set legal_reach {60 120}
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement

# Taps
# Each clk group's root takes the distribution net, on the path from the
# trunk, that brings its registers' mean late arrival at SS closest to a
# shard pin's arrival plus the shard's own insertion, the midpoint of its
# view's clock tree paths. The branch from the tap carries a repeater every
# trunk step.
proc tree_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 803 "$liberty has no $type on the clock pin"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}
set shard_arrival [mean_arrival $shard_pins]
set shard_insertion [tree_insertion $shard_lib]
set target [expr {$shard_arrival + $shard_insertion}]
puts [format "clock: shard pins at %.1f ps, shard insertion %.1f ps at SS" $shard_arrival $shard_insertion]

proc branch {tap root prefix} {
  lassign [[net_driver $tap] getLocation] x0 y0
  lassign [$root getLocation] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {int($length / double([um $::trunk_step]))}]
  set net $tap
  set added {}
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / ($steps + 1)}]
    set x [expr {$x0 + ($x1 - $x0) * $share}]
    set y [expr {$y0 + ($y1 - $y0) * $share}]
    set net [add_buffer ${prefix}_$step $::trunk_master $x $y $net]
    lappend added [net_driver $net]
  }
  set input [$root findITerm A]
  $input disconnect
  $input connect $net
  return $added
}

proc unbranch {added root fallback} {
  set input [$root findITerm A]
  $input disconnect
  $input connect $fallback
  foreach inst $added {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set ::built [lsearch -all -inline -not -exact $::built $inst]
  }
}

# Registers below a net, through the tree's buffers and the clock gates
proc downstream_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend found {*}[downstream_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[$master isSequential]} {
      lappend found $iterm
    } elseif {[$inst findITerm Y] ne "NULL"} {
      lappend found {*}[downstream_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set candidates [concat [lmap inst $built {
  if {![string match clk_trunk_* [$inst getName]] && ![string match clk_node* [$inst getName]]} continue
  if {[$inst getMaster] eq $leaf_master} continue
  [$inst findITerm Y] getNet
}]]
set taps [dict create]
dict for {group root} $group_roots {
  if {$group eq "axi"} continue
  set registers [downstream_registers [[$root findITerm Y] getNet]]
  set best ""
  foreach net $candidates {
    set added [branch $net $root clk_${group}_branch]
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $registers] - $target}]
    unbranch $added $root $trunk_top
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $net
      set best_offset $offset
    }
  }
  branch $best $root clk_${group}_branch
  dict set taps $group $best
  puts [format "clock: group %s, %d registers, on %s, %+.1f ps from the shards' registers at SS" $group [llength $registers] [$best getName] $best_offset]
}

# axi_clk twin
# The axi_clk trunk and distribution copy clk's, buffer for buffer beside
# it, from the pin up to the hub group's root, and its register tree hangs
# from there as the hub's does.
# The tree builder may replace a root buffer, so the roots are found again
# by their nets.
dict for {group root} $group_roots {
  dict set group_roots $group [net_driver [$block findNet clk_${group}_root]]
}
set path {}
set net [[[dict get $group_roots hub] findITerm A] getNet]
while {$net ne $clock_net} {
  set driver [net_driver $net]
  set path [linsert $path 0 $driver]
  set net [[$driver findITerm A] getNet]
}
set net $axi_net
set twin_offset [um $twin_spacing]
foreach inst $path {
  lassign [$inst getLocation] x y
  set net [add_buffer axi_[$inst getName] [$inst getMaster] [expr {$x + $twin_offset}] $y $net]
}
set axi_root [dict get $group_roots axi]
[$axi_root findITerm A] disconnect
branch $net $axi_root axi_clk_hub_branch
puts "clock: axi_clk twin of [llength $path] buffers, tapped at [[dict get $taps hub] getName] for clk"

# Legal places; the structure then stays put
detailed_placement -max_displacement $legal_reach
foreach inst $built {
  $inst setPlacementStatus FIRM
}
global_connect
estimate_parasitics -placement

# Port budgets after the tree
set ::clock_tree_built 1
read_sdc $sdc

# Tree figures
set report_dir $build_dir/reports
file mkdir $report_dir
report_clock_skew > $report_dir/4_cts_clock.rpt
set file [open $report_dir/4_cts_clock.rpt a]
foreach clock {clk axi_clk} {
  lassign [::clock_arrival::measure $clock] name register_latency register_means
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $register_latency {
      lappend values [dict get $corners $corner]
    }
    set line [format "clock: %s %s registers %d, insertion %.1f to %.1f ps, mean %.1f ps" $clock $corner [llength $values] \
      [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
      [expr {[dict get $register_means $corner] * 1e12}]]
    puts $line
    puts $file $line
  }
}
foreach corner {slow fast} {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $shard_master"] -filter "name == clk"] {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
    set line [format "clock: %s %s pin %.1f ps" $corner [get_full_name $pin] [expr {$arrival * 1e12}]]
    puts $line
    puts $file $line
  }
}
close $file
report_corners 4_cts_tree
write_db $build_dir/4_cts_tree.odb

# Timing repair
# Setup first, then hold at both corners with the margin the shards keep too.
# The kit's hold-buffer cells (HB*xp67) are barred for layout by default;
# hold repair gets them.
set hold_margin 10
repair_timing -setup -verbose
set cells_before [llength [$block getInsts]]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
puts "hold buffers: [expr {[llength [$block getInsts]] - $cells_before}]"

# Legal placement
detailed_placement -max_displacement $legal_reach
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners 4_cts
report_stage 4_cts $report_dir
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/4_cts_hold.rpt

write_db $build_dir/4_cts.odb
