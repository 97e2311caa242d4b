# Engine clocks, first step: clk trunk and balanced distribution to the shards, register group trees hung at the shards' arrival
source [file dirname [file normalize [info script]]]/setup.tcl
source [file dirname [file normalize [info script]]]/clock_procs.tcl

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

# Roots and gates held in place
# The tree builder moves a clock gate to the centre of its registers and
# clones a root or gate whose sinks lie in clusters apart, unless the driver
# is fixed. In r31 a clone of the verdict send gate took its clock 450 ps
# early, from high in the tree, for 12 of the gate's 128 registers. The
# drivers of the tree roots are therefore firm while the trees are built.
set held_drivers {}
foreach name $tree_roots {
  set driver [net_driver [$block findNet $name]]
  if {$driver ne "" && [$driver getPlacementStatus] eq "PLACED"} {
    $driver setPlacementStatus FIRM
    lappend held_drivers $driver
  }
}

# No wide-wire rule: on the clock nets that carried one, global routing
# left overflow after its rounds and then dropped the rule net by net, each
# time with 20 more rounds, for over two hours (trial on r17's placement).
clock_tree_synthesis -clk_nets [join $tree_roots " "] -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none
foreach driver $held_drivers {
  $driver setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]]} {
    utl::error FLW 805 "the tree builder cloned a root or gate: [$inst getName]"
  }
}
puts "clock: [llength $held_drivers] roots and gates held in place for the tree builder"

set legal_reach {60 120}
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement

# Leaf balance
dict for {group root} $group_roots {
  set root [$block findInst clk_${group}_root]
  if {$root eq "NULL"} {
    utl::error FLW 804 "the tree builder left no clk_${group}_root"
  }
  dict set group_roots $group $root
}
set delay_master [$db findMaster BUFx2_ASAP7_75t_$lvt]
set delay_count 0
set balance_tolerance 4.0
set balance_passes 3
set balance_share 0.97
set delay_step [measure_delay_step [dict get $group_roots hub]]
dict for {group root} $group_roots {
  balance_leaves $group $root
}
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement

# Taps
# Each clk group's root takes the distribution net, on the path from the
# trunk, that brings its registers' mean late arrival at SS closest to a
# shard pin's arrival plus the shard's own insertion, the midpoint of its
# view's clock tree paths. The branch from the tap carries a repeater every
# trunk step.
set shard_arrival [mean_arrival $shard_pins]
set shard_insertion [tree_insertion $shard_lib]
set target [expr {$shard_arrival + $shard_insertion}]
puts [format "clock: shard pins at %.1f ps, shard insertion %.1f ps at SS" $shard_arrival $shard_insertion]

set candidates [concat [lmap inst $built {
  if {![string match clk_trunk_* [$inst getName]] && ![string match clk_node* [$inst getName]]} continue
  if {[$inst getMaster] eq $leaf_master} continue
  [$inst findITerm Y] getNet
}]]
set taps [dict create]
set branches [dict create]
choose_taps
align_groups

# Legal places
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
write_db $build_dir/4_1_tree.odb
