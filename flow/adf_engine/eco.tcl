# Engine ECO on the routed database: sizing and hold repair on extracted parasitics, local re-route, extraction
source [file dirname [file normalize [info script]]]/setup.tcl

set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "6_eco"}]
load_engine_stage $build_dir/$eco_from.odb $sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$eco_from.spef
}
# Port budgets on the extracted wires, as sign-off reads them
read_sdc $sdc
set block [ord::get_db_block]
set report_dir $build_dir/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
report_corners ${eco_to}_before

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# Cells and connections as routed
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Clock nets and their cells stay as the tree left them
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "$eco_to: $clock_cells clock cells held"

# Slew on extracted wires
# Repair's own wire estimate reads these nets short of what extraction
# gives, so, as at the shard, every load pin over the limit gets a buffer
# of its own half-way from its driver.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_loads {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  }
  # Shard pins are the shard's own loads, and ports are left to their buffers
  if {$iterm eq "NULL"} {
    if {[string match u_shard_*/* $pin]} {
      set inst [$block findInst [lindex [split $pin /] 0]]
      set iterm [$inst findITerm [lindex [split $pin /] 1]]
    }
    if {$iterm eq "NULL"} {
      puts "$eco_to: slew pin $pin not found, left"
      continue
    }
  }
  if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} {
    puts "$eco_to: slew pin $pin on clock net [$net getName] left to the tree"
    continue
  }
  dict set slew_loads [$net getName] [$iterm getId] [list $iterm [get_pins [string map {[ \\[ ] \\]} $pin]]]
}

# Repair
# Setup repair sizes cells only, since a new or rewired net has no
# parasitics here and would be read at zero wire (shard r21). Hold repair
# gets the kit's hold-buffer cells, as at the route stage.
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
set slew_pins 0
dict for {name loads} $slew_loads {
  set x 0
  set y 0
  set pins {}
  foreach load [dict values $loads] {
    lassign $load iterm pin
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    lappend pins $pin
  }
  set count [llength $pins]
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    puts "$eco_to: net $name has no driving cell, left"
    continue
  }
  set box [$driver getBBox]
  set x [expr {($x / $count + ([$box xMin] + [$box xMax]) / 2) / 2.0}]
  set y [expr {($y / $count + ([$box yMin] + [$box yMax]) / 2) / 2.0}]
  # A held clock gate's enable takes a buffer too, so the hold is lifted
  # for the insertion.
  set held {}
  foreach load [dict values $loads] {
    set inst [[lindex $load 0] getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  insert_buffer -buffer_cell [lindex [get_lib_cells BUFx6f_ASAP7_75t_L] 0] -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_slew_$slew_buffers
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  incr slew_buffers
  incr slew_pins $count
}
puts "$eco_to: $slew_buffers buffers for $slew_pins slew pins"
repair_design
repair_timing -setup -repair_tns 100 -max_iterations 300 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Only new and resized cells move
# The kit's flavours of a cell differ in their implant layers alone, so a
# cell swapped to another threshold stays, and so do its wires.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $placed $name]} {
    set before [dict get $placed $name]
    if {[regsub {_ASAP7_75t_[A-Z]+$} $before {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
      if {$before ne $master} {
        incr swapped
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
      continue
    }
  }
  lappend changed $inst
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "$eco_to: [llength $changed] cells added or resized, $swapped swapped in threshold only"

# Nets to route again: those on changed cells, new ones and any whose pins changed
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set on_changed [dict size $nets]
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $nets $name] || [$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set nets $name $net
    incr rewired
  }
}
# Nets cut over their own pin at a router tile edge
# The router works in tiles of 7 by 7 gcells, shifted by 0, 2 and 5 gcells
# from pass to pass, and cuts each tile's wires at its edges. A bare cut (no
# via) on a pin that crosses the edge puts the pin into the tile beyond,
# which holds none of its access points, and the router stops (DRT-1231 at
# the shard, r11). Those nets are routed again.
set grid [$block getGCellGrid]
set edges_x {}
set edges_y {}
foreach {edges lines} [list edges_x [$grid getGridX] edges_y [$grid getGridY]] {
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {$i % 7 in {0 2 5}} {
      dict set $edges [lindex $lines $i] 1
    }
  }
}
set decoder [odb::dbWireDecoder]
set on_edges 0
foreach net [$block getNets] {
  if {[dict exists $nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      dict lappend pins $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  $decoder begin [$net getWire]
  set layer NULL
  set cut 0
  set found 0
  while {!$found} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getBlockVia]}]
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      set cut 0
      continue
    }
    set found $cut
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    }
    set cut 0
    if {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } else {
      continue
    }
    if {![dict exists $pins $layer] || !([dict exists $edges_x $x] || [dict exists $edges_y $y])} continue
    foreach box [dict get $pins $layer] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set cut 1
      }
    }
  }
  if {$found} {
    dict set nets [$net getName] $net
    incr on_edges
  }
}
# A resized register takes its clock net along, routed again like the rest
set clock_nets 0
dict for {name net} $nets {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/${eco_to}_congestion.rpt
puts "$eco_to: [dict size $nets] nets routed again, $on_changed on the changed cells, $rewired with other pins and $on_edges cut over a pin at a tile edge, $clock_nets of them clock nets"
set start [clock seconds]
detailed_route -output_drc $report_dir/${eco_to}_drc.rpt -verbose 1
puts "$eco_to: detailed route [minutes_since $start] min"

set file [open $report_dir/${eco_to}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "$eco_to: $violations routing violations"

# Fill and supply
set fill_cells {}
foreach vt $vt_list {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/$eco_to.odb
write_def $build_dir/$eco_to.def
write_verilog $build_dir/$eco_to.v

# Extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_to.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$eco_to.spef
}
read_sdc $sdc
report_corners $eco_to
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/${eco_to}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/${eco_to}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${eco_to}_electrical.rpt
