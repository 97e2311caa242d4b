# Shard routing in three sessions, ROUTE_STEP global, detailed or final
source [file dirname [file normalize [info script]]]/setup.tcl

set step $::env(ROUTE_STEP)
set backend_corners {slow fast}
set ::clock_tree_built 1
set report_dir $build_dir/reports
file mkdir $report_dir

proc report_corners {stage corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup wns %s tns %s, hold wns %s tns %s" $stage $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
}

proc minutes_since {start} {
  return [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
}

if {$step eq "global"} {
  load_stage $build_dir/4_cts.odb $sdc $backend_corners
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_wire_rc -clock -layer M5
  # Layer capacitance
  # Signal wires extracted 10% above the global routes on r20's routed
  # database, and r21's input to filter SRAM address paths lost 27 ps from
  # global route to extraction. The estimate is scaled to match.
  set route_cap_scale 1.10
  set file [open $platform_dir/setRC.tcl]
  set layers [regexp -all -inline -line {^set_layer_rc -layer (M[0-9]+) -resistance (\S+) -capacitance (\S+)$} [read $file]]
  close $file
  if {[llength $layers] == 0} {
    utl::error FLW 704 "no layer RC in $platform_dir/setRC.tcl"
  }
  foreach {-> layer resistance capacitance} $layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $route_cap_scale}]
  }

  # Global route
  # M3, the main upright layer, keeps a quarter of its tracks in reserve
  # for the detailed router, as does M5. With that on every layer, overflow
  # stayed on M2 and M4 at the east edge, where the bus outputs leave on
  # every second M4 track, so those two keep less. A flat 0.15 also cleared.
  set start [clock seconds]
  set_global_routing_layer_adjustment M2 0.20
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4 0.10
  set_global_routing_layer_adjustment M5 0.25
  global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
  puts "5_1_grt: global route [minutes_since $start] min"
  estimate_parasitics -global_routing
  # Port budgets again, on wires
  # The constraints read with the stage count from the register nearest the
  # mean arrival without any wire, which in r20 stood 29 ps before the one
  # that sign-off takes, and the flow read the ports that much too well.
  read_sdc $sdc
  report_corners 5_1_grt $backend_corners

  # Repair on routed lengths
  # The write data of the filter ways runs to two pin channels, up to 300 um
  # of wire a bit, which the placement estimate saw at a fraction of its
  # delay (a BUFx24 then drove 54 fF with 480 ps of slew). Repair reads the
  # global routes, and the cells that it adds or moves are routed again.
  set start [clock seconds]
  # The cells that it adds are routed with the rest again: the incremental
  # route stopped on GRT-0232 once the placement had changed.
  repair_design
  detailed_placement
  global_route -allow_congestion -congestion_report_file $report_dir/5_1_congestion_design.rpt
  estimate_parasitics -global_routing
  # Setup repair is bounded: unbounded, it spent 90 minutes here on
  # 1,400 iterations for a few ps. It works to a margin on every endpoint
  # below it, since extraction read 13 ps worse than the global routes in
  # r16 and r18.
  repair_timing -setup -setup_margin 15 -repair_tns 100 -max_iterations 300 -verbose
  set cells_before [llength [[ord::get_db_block] getInsts]]
  repair_timing -hold -hold_margin 10 -verbose
  puts "5_1_grt: hold buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
  # Routed again in full: the incremental route after hold repair stopped
  # on GRT-0232, and the full route of the repaired cells left 360 edges of
  # overflow on M2 and M4 (GRT-0116), which the detailed router is left to
  # clear.
  detailed_placement
  global_route -allow_congestion -congestion_report_file $report_dir/5_1_congestion_timing.rpt -verbose
  check_placement -verbose
  estimate_parasitics -global_routing
  puts "5_1_grt: repair [minutes_since $start] min"
  report_corners 5_1_grt $backend_corners

  # Antennas
  # The kit's technology LEF has no antenna rules and its library no diode,
  # so the check can only confirm that nothing is flagged.
  set antenna_nets [check_antennas -report_file $report_dir/5_1_antennas.rpt]
  puts "antenna: $antenna_nets nets over the rules"
  if {$antenna_nets > 0} {
    utl::error FLW 701 "$antenna_nets nets break antenna rules and the kit has no diode to repair them"
  }
  write_db $build_dir/5_1_grt.odb

} elseif {$step eq "detailed"} {
  # The router's first pass grows past 10 GB on this shard, so it runs in a
  # session of its own without the libraries and the timer.
  read_db $build_dir/5_1_grt.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

  # Detailed route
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
    utl::error FLW 702 "$unrouted nets are not routed"
  }

  # Fill
  # After routing, and plain fill only, since decap cells added after
  # routing can break spacing to the wires. Each gap takes fill of its
  # neighbours' threshold implant, so every flavour is offered.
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
  write_db $build_dir/5_route.odb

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

  # Final database and views
  write_db $build_dir/6_final.odb
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v
  save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/route.png

} elseif {$step eq "final"} {
  load_stage $build_dir/6_final.odb $sdc $backend_corners

  # Extracted timing at both corners
  # The kit has one set of extraction rules, read back once for each corner.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_final.spef
  foreach corner $backend_corners {
    read_spef -corner $corner $build_dir/6_final.spef
  }
  # Port budgets on the extracted wires, as sign-off reads them
  read_sdc $sdc
  report_corners 6_final $backend_corners
  report_stage 6_final $report_dir
  report_checks -path_delay min -group_path_count 20 -format end > $report_dir/6_final_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt

  # SRAM clocks against the registers' mean arrival
  lassign [::clock_arrival::measure clk] name register_latency register_means
  foreach corner $backend_corners {
    set mean [dict get $register_means $corner]
    puts [format "6_final %s: register mean clock arrival %.1f ps" $corner [expr {$mean * 1e12}]]
    foreach pin [get_pins -hierarchical *.macro/clk] {
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
      puts [format "6_final %s: %s %.1f ps (%+.1f), slew %.1f ps" $corner [get_full_name $pin] \
        [expr {$arrival * 1e12}] [expr {($arrival - $mean) * 1e12}] [get_property $pin slew_max]]
    }
  }

} else {
  utl::error FLW 703 "ROUTE_STEP is $step, not global, detailed or final"
}
