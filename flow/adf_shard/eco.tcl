# Shard ECO on the routed database: repair on extracted parasitics, local re-route, extraction
source [file dirname [file normalize [info script]]]/setup.tcl

set backend_corners {slow fast}
# ECO_FROM and ECO_TO name the stages: a second pass starts from the first
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "6_eco"}]
load_stage $build_dir/$eco_from.odb $sdc $backend_corners
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner $backend_corners {
  read_spef -corner $corner $build_dir/$eco_from.spef
}
# Port budgets on the extracted wires, as sign-off reads them
read_sdc $sdc
set block [ord::get_db_block]
set report_dir $build_dir/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

proc report_corners {stage corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup wns %s tns %s, hold wns %s tns %s" $stage $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
}
report_corners ${eco_to}_before $backend_corners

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
  lassign [$inst getLocation] x y
  dict set placed [$inst getName] [list [[$inst getMaster] getName] $x $y]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# No non-default rules
# The detailed router drops a rule's taper at the pins of a net that it
# moves, which put the SRAM clock and trunk wires into shorts (r13, r15).
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr rules
  }
}
if {$rules > 0} {
  utl::error FLW 527 "$rules nets carry a non-default rule, which the router drops at the pins of a net it moves"
}

# SRAM clock gates
# Re-routed by the ECO, the gated clock nets ended against the macros'
# obstruction at their M4 clock pins, which sign-off read as shorts while
# the router counted none (r13). The gates and their nets stay as routed.
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    # The macros' LEF marks clk as a signal pin
    if {[[$iterm getMTerm] getName] ne "clk" || $net eq "NULL"} continue
    dict set sram_clock_nets [$net getName] 1
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        [$driver getInst] setDoNotTouch 1
      }
    }
    $net setDoNotTouch 1
  }
}
puts "$eco_to: [dict size $sram_clock_nets] SRAM clock nets and their gates held"
if {[dict size $sram_clock_nets] == 0} {
  utl::error FLW 521 "no SRAM clock net found"
}

# Slew on extracted wires
# Eight pins on one BUFx6f net with 38 loads measured 328 ps extracted, where
# repair's own wire estimate put them at 118 ps, so it buffered nothing
# (r13). The pins over the limit get a buffer of their own, half-way
# from the driver to their centre: at the centre it took the whole wire on
# its input.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_loads {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
    # Database names keep the netlist's escaped brackets
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 523 "slew pin $pin not found"
    }
    # A driver over the limit has loads over it too
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    # Clock pins stay as the tree left them, and the report keeps them
    if {[$net getSigType] eq "CLOCK" || [dict exists $sram_clock_nets [$net getName]]} {
      puts "$eco_to: slew pin $pin on clock net [$net getName] left to the tree"
      continue
    }
    dict set slew_loads [$net getName] [$iterm getId] [list $iterm [get_pins [string map {[ \\[ ] \\]} $pin]]]
  }
}

# Long wires on failing paths
# In r22 a BUFx10 drove 18 loads with 82 ps of extracted wire to the far
# one (249 ps of slew there), on 110 failing paths. Setup repair sizes
# cells only (below), so the pins of failing paths with over
# long_wire_slew ps of slew and long_wire_delay ps of wire join the slew
# pins above, and get a buffer half-way.
set long_wire_slew 150
set long_wire_delay 20
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -fields {slew input_pin} -digits 1
set path_report [sta::redirect_string_end]
set long_wire_pins 0
foreach line [split $path_report "\n"] {
  if {![regexp {^\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+ [v^] (\S+) \(} $line -> slew delay pin]} continue
  if {$slew <= $long_wire_slew || $delay <= $long_wire_delay} continue
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $pin]
  }
  if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK" || [dict exists $sram_clock_nets [$net getName]]} continue
  if {![dict exists $slew_loads [$net getName] [$iterm getId]]} {
    dict set slew_loads [$net getName] [$iterm getId] [list $iterm [get_pins [string map {[ \\[ ] \\]} $pin]]]
    incr long_wire_pins
  }
}
puts "$eco_to: $long_wire_pins pins at the end of long wires on failing paths"

# Repair
# Slew and load first, then setup within a bound, then hold with the margin
# of the route stage. The extracted parasitics stand for every net that
# repair leaves alone.
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
dict for {name loads} $slew_loads {
  set x 0
  set y 0
  set pins {}
  foreach load [dict values $loads] {
    lassign $load iterm pin
    lassign [[$iterm getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    lappend pins $pin
  }
  set n [llength $pins]
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 525 "net $name has no driving cell"
  }
  lassign [[$driver getInst] getLocation] dx dy
  set x [expr {($x / $n + $dx) / 2.0}]
  set y [expr {($y / $n + $dy) / 2.0}]
  insert_buffer -buffer_cell [lindex [get_lib_cells BUFx6f_ASAP7_75t_L] 0] -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_slew_$slew_buffers
  incr slew_buffers
}
set slew_pins 0
dict for {name loads} $slew_loads {
  incr slew_pins [dict size $loads]
}
puts "$eco_to: $slew_buffers buffers for $slew_pins slew pins"
# Output station clocks
# The tree clocks the output stations 15 to 23 ps before the register mean
# (r20). The response lanes' feedthrough paths into them missed by up to
# 87 ps, while their output paths had 27 to 58 ps to spare. At the tree
# the estimate showed neither, so this is done on the extracted wires: a
# station leaf whose registers have under station_input_floor ps of setup
# slack at D, and over station_slack_gap ps less there than at their output
# pins, gets one buffer on those registers' clock pins: LVT where the pins
# keep station_output_floor ps after station_shift_lvt, else SLVT after
# station_shift_slvt. The shifts are the largest seen in the r21 ECO trial,
# with the port reference picked again. Leaves with slack at D were left
# alone after that trial, which delayed them too and left their D pins 50
# to 77 ps to spare.
set station_input_floor 10
set station_slack_gap 10
set station_output_floor 8
set station_shift_lvt 38
set station_shift_slvt 33
set station_leaves {}
set station_buffers {}
foreach port [$block getBTerms] {
  if {![regexp {^(req|rsp)_out_lane} [$port getName]]} {
    continue
  }
  set station [[[$port getNet] getFirstOutput] getInst]
  while {[regexp {^(BUF|INV)} [[$station getMaster] getName]]} {
    set station [[[[$station findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![string match SDFH* [[$station getMaster] getName]]} {
    continue
  }
  set name [$station getName]
  dict lappend station_leaves [[[$station findITerm CLK] getNet] getName] \
    [list $station [get_property [sta::find_pin $name/D] slack_max] [get_property [sta::find_pin [$port getName]] slack_max] [$port getName]]
}
if {[dict size $station_leaves] == 0} {
  utl::error FLW 528 "no output station register found"
}
dict for {leaf stations} $station_leaves {
  set pins {}
  set input_slack {}
  set output_slack {}
  set x 0
  set y 0
  foreach station $stations {
    lassign $station inst d_slack out_slack
    lappend pins [sta::find_pin [$inst getName]/CLK]
    lappend input_slack $d_slack
    lappend output_slack $out_slack
    lassign [$inst getLocation] sx sy
    set x [expr {$x + $sx}]
    set y [expr {$y + $sy}]
  }
  set input_slack [tcl::mathfunc::min {*}$input_slack]
  set output_slack [tcl::mathfunc::min {*}$output_slack]
  if {$input_slack >= $station_input_floor || $input_slack > $output_slack - $station_slack_gap} {
    continue
  }
  if {$output_slack - $station_shift_lvt >= $station_output_floor} {
    set vt LVT
  } elseif {$output_slack - $station_shift_slvt >= $station_output_floor} {
    set vt SLVT
  } else {
    continue
  }
  set count [llength $stations]
  set buffer [get_full_name [insert_buffer -buffer_cell [lindex [get_lib_cells BUFx4_ASAP7_75t_[vt_tag $vt]] 0] -net $leaf -load_pins $pins \
    -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
    -buffer_name eco_station_clock_]]
  dict set station_buffers $buffer $stations
  puts [format "$eco_to: station leaf %s, %d registers, slack %.1f ps at D and %.1f ps at the pins, %s buffer" $leaf $count $input_slack $output_slack $vt]
}
# Sign-off picks the port reference register again on the final clock: in
# r21 it moved by 8 ps, onto a delayed station.
read_sdc $sdc
dict for {buffer stations} $station_buffers {
  set slack {}
  foreach station $stations {
    lappend slack [get_property [sta::find_pin [lindex $station 3]] slack_max]
  }
  puts [format "$eco_to: %s leaves %.1f ps at the pins" $buffer [tcl::mathfunc::min {*}$slack]]
}
puts "$eco_to: [dict size $station_buffers] of [dict size $station_leaves] station leaves delayed"

# SRAM gate enables
# Filter way 0's gate took its clock over 28 ps of wire with 98 to 106 ps
# of slew, which put the ICG's enable setup at 64.4 ps, and its enable,
# decoded from the request pins, missed by 6.3 ps at sign-off (r22). A gate
# whose enable misses while its SRAM's read data keeps sram_read_reserve ps
# gets a BUFx4 beside it on its clock pin; the gated net stays as routed.
set sram_read_reserve 30
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set enable_slack [get_property [sta::find_pin [$gate getName]/ENA] slack_max]
  set read_slack [get_property [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -group_path_count 1] slack]
  if {$enable_slack >= 0 || $read_slack < $sram_read_reserve} continue
  set pin [sta::find_pin [$gate getName]/CLK]
  lassign [$gate getLocation] gx gy
  $gate setDoNotTouch 0
  insert_buffer -buffer_cell [lindex [get_lib_cells BUFx4_ASAP7_75t_[vt_tag LVT]] 0] -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]] -buffer_name eco_gate_clock_
  $gate setDoNotTouch 1
  incr gate_buffers
  puts [format "$eco_to: %s enable %.1f ps, read data %.1f ps, buffer on the gate's clock" [$gate getName] $enable_slack $read_slack]
}
puts "$eco_to: $gate_buffers SRAM gate clocks buffered"

# Scan inputs of the delayed stations
# A delayed station captures its scan input from an undelayed register. In
# r21 hold repair buffered that register's whole output net, and with it
# the path to its output pin, which then missed setup by 29.1 ps. Each such
# scan input gets a branch of its own for hold repair to work on.
set scan_branches 0
dict for {buffer stations} $station_buffers {
  foreach station $stations {
    lassign $station inst
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} continue
    lassign [$inst getLocation] sx sy
    set pin [sta::find_pin [$inst getName]/SI]
    insert_buffer -buffer_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_[vt_tag [lindex $vt_list 0]]] 0] \
      -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]] -buffer_name eco_scan_branch_$scan_branches
    incr scan_branches
  }
}
puts "$eco_to: $scan_branches scan inputs of delayed stations on a branch of their own"

repair_design
# Setup repair sizes cells only. A new or rewired net has no parasitics
# here and is read at zero wire: after pin swaps the r21 ECO trial counted
# -0.6 ps on a path whose cells it left as they were, and extraction read
# -25.2 ps. It works on every failing endpoint: in r22's second pass it
# stopped on the worst, which sizing could not mend.
repair_timing -setup -repair_tns 100 -max_iterations 300 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
# The shift mode gives the inputs no minimum delay, 20 ps under the
# functional budget, and missed hold by up to 7.9 ps at FF (r10).
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
repair_timing -hold -hold_margin 10

# Only new and resized cells move
# The kit's flavours of a cell differ in their implant layers alone, so a
# cell swapped to another threshold stays, and so do its wires.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $placed $name]} {
    set before [lindex [dict get $placed $name] 0]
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

# Wires of every net on a changed cell go, and are routed again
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

# So do the wires of new nets and of nets whose pins changed: setup repair
# also swaps the inputs of cells that it does not resize.
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $nets $name] || [$net getSigType] in {POWER GROUND} || [dict exists $sram_clock_nets $name]} continue
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set nets $name $net
    incr rewired
  }
}

# Nets cut over their own pin at a router tile edge
# The router works in tiles of 7 by 7 gcells, shifted by 0, 2 and 5 gcells
# from pass to pass, and cuts each tile's wires at its edges. A bare cut (no
# via) on a pin that crosses the edge puts the pin into the tile beyond,
# which holds none of its access points, and the router stops (DRT-1231 on
# queue[57]_reg/SE, an untouched net, in r11). Those nets are routed again.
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
  if {[dict exists $nets [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[dict exists $sram_clock_nets [$net getName]]} continue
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
foreach name [dict keys $nets] {
  if {[dict exists $sram_clock_nets $name]} {
    utl::error FLW 522 "SRAM clock net $name is to be routed again"
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/${eco_to}_congestion.rpt
puts "$eco_to: [dict size $nets] nets routed again, $on_changed on the changed cells, $rewired with other pins and $on_edges cut over a pin at a tile edge"
set start [clock seconds]
detailed_route -output_drc $report_dir/${eco_to}_drc.rpt -verbose 1
puts "$eco_to: detailed route [format %.1f [expr {([clock seconds] - $start) / 60.0}]] min"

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
foreach corner $backend_corners {
  read_spef -corner $corner $build_dir/$eco_to.spef
}
read_sdc $sdc
report_corners $eco_to $backend_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${eco_to}_electrical.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/${eco_to}_hold.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/${eco_to}_setup.rpt
