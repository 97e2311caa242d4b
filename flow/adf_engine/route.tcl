# Engine routing in three sessions, ROUTE_STEP global, detailed or final
source [file dirname [file normalize [info script]]]/setup.tcl

set step $::env(ROUTE_STEP)
set ::clock_tree_built 1
set report_dir $build_dir/reports
file mkdir $report_dir

if {$step eq "global"} {
  load_engine_stage $build_dir/4_cts.odb $sdc
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_wire_rc -clock -layer M5

  # Global route
  # The hub and the channels carry the engine's own logic on M2 to M5, and
  # the shard buses cross the gaps on M4. Over the shards only M6 and M7
  # are free.
  set start [clock seconds]
  set_global_routing_layer_adjustment M2 0.20
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4 0.10
  set_global_routing_layer_adjustment M5 0.25
  set_global_routing_layer_adjustment M6 0.15
  set_global_routing_layer_adjustment M7 0.15
  # Overflow left after 20 rounds is reported and the flow goes on: the
  # stock 50 rounds took 85 minutes on this die without clearing it (r11).
  global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
  puts "5_1_grt: global route [minutes_since $start] min"

  # Notch edges on tile boundaries
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set notches 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
    if {[lsearch -integer [$grid getGridX] [$box xMin]] < 0 || [lsearch -integer [$grid getGridY] [$box yMin]] < 0} {
      utl::error FLW 714 "notch corner ([$box xMin], [$box yMin]) is off the global-route tiles"
    }
    incr notches
  }
  if {$notches != 1} {
    utl::error FLW 715 "$notches notch blockages found, expected 1"
  }
  puts "5_1_grt: notch corner on the global-route tiles"
  estimate_parasitics -global_routing
  # Port budgets again, on wires
  # Read with the stage, the constraints count from the register nearest
  # the mean arrival without any wire; at the shard that register stood
  # 29 ps before the one that sign-off takes (r20).
  read_sdc $sdc
  report_corners 5_1_grt

  # Repair on routed lengths
  # As at the shard, the repaired placement is routed again in full: the
  # incremental route stops on GRT-0232 once cells have moved. Setup repair
  # is bounded, and hold repair gets the kit's hold-buffer cells, as at the
  # tree. Both keep 40 ps of setup margin, since extracted wires read
  # 50 to 60 ps slower than these estimates on the worst paths (r29: -72.4
  # ps here, -134.7 ps routed).
  set start [clock seconds]
  set legal_reach {60 120}
  repair_design
  detailed_placement -max_displacement $legal_reach
  global_route -allow_congestion -congestion_report_file $report_dir/5_1_congestion_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 40 -repair_tns 0 -max_iterations 300 -verbose
  set cells_before [llength [[ord::get_db_block] getInsts]]
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 10 -setup_margin 40 -max_buffer_percent 40 -verbose
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  puts "5_1_grt: hold buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
  detailed_placement -max_displacement $legal_reach
  global_route -allow_congestion -congestion_report_file $report_dir/5_1_congestion_timing.rpt -verbose
  check_placement -verbose
  estimate_parasitics -global_routing
  puts "5_1_grt: repair [minutes_since $start] min"
  report_corners 5_1_grt

  # Antennas
  # The kit's technology LEF has no antenna rules and its library no diode,
  # so the check can only confirm that nothing is flagged.
  set antenna_nets [check_antennas -report_file $report_dir/5_1_antennas.rpt]
  puts "antenna: $antenna_nets nets over the rules"
  if {$antenna_nets > 0} {
    utl::error FLW 711 "$antenna_nets nets break antenna rules and the kit has no diode to repair them"
  }
  write_db $build_dir/5_1_grt.odb

} elseif {$step eq "detailed"} {
  # Without the libraries and the timer, as at the shard
  read_db $build_dir/5_1_grt.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

  set start [clock seconds]
  detailed_route -output_drc $report_dir/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
  puts "5_route: detailed route [minutes_since $start] min"

  set file [open $report_dir/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [concat [$net getITerms] [$net getBTerms]]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "routing: $violations violations, $unrouted unrouted nets"
  if {$unrouted > 0} {
    utl::error FLW 712 "$unrouted nets are not routed"
  }

  # Fill
  set fill_cells {}
  foreach vt $vt_list {
    foreach cell {FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_[vt_tag $vt]
    }
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  set antenna_nets [check_antennas -report_file $report_dir/5_route_antennas.rpt]
  puts "antenna: $antenna_nets nets over the rules after detailed routing"

  # Net names
  # A scan port's buffer and the net behind it share a name, which the
  # parasitics writer joins with node numbers into names that read back as
  # pins of that cell (STA-1652). Such nets are renamed.
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "routing: $renamed nets renamed apart from cells"

  write_db $build_dir/6_final.odb
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v
  save_image -width 3000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/route.png

} elseif {$step eq "final"} {
  load_engine_stage $build_dir/6_final.odb $sdc
  set_propagated_clock [all_clocks]

  # Extracted timing at both corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
  }
  # Port budgets on the extracted wires, as sign-off reads them
  read_sdc $sdc
  report_corners 6_final
  report_stage 6_final $report_dir
  report_checks -path_delay min -group_path_count 20 -format end > $report_dir/6_final_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt

} else {
  utl::error FLW 713 "ROUTE_STEP is $step, not global, detailed or final"
}
