# Shard ECO on the routed database: repair on extracted parasitics, local re-route, extraction
source [file dirname [file normalize [info script]]]/setup.tcl

set backend_corners {slow fast}
load_stage $build_dir/6_final.odb $sdc $backend_corners
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach corner $backend_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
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
report_corners 6_eco_before $backend_corners

# Cells as routed
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set placed [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

# Repair
# Slew and load first, then setup within a bound, then hold with the margin
# of the route stage. The extracted parasitics stand for every net that
# repair leaves alone.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 0 -max_iterations 300
# The shift mode gives the inputs no minimum delay, 20 ps under the
# functional budget, and missed hold by up to 7.9 ps at FF (r10).
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
repair_timing -hold -hold_margin 10

# Only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "6_eco: [llength $changed] cells added or resized"

# Wires of every net on a changed cell go, and are routed again. So do the
# nets of the cells that abut a changed one, since the router stopped on an
# untouched scan enable pin beside a moved cell (DRT-1231, no access point).
# It still stops there with them (r11), so this stage is not yet in use.
set touched $changed
set rows {}
foreach inst $changed {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] >= 0 || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach span [dict get $rows [$box yMin]] {
    if {[$box xMax] >= [lindex $span 0] - 1000 && [$box xMin] <= [lindex $span 1] + 1000} {
      lappend touched $inst
      incr neighbours
      break
    }
  }
}
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt
puts "6_eco: [dict size $nets] nets routed again, on the changed cells and $neighbours beside them"
detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1

set file [open $report_dir/6_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "6_eco: $violations routing violations"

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

write_db $build_dir/6_eco.odb
write_def $build_dir/6_eco.def
write_verilog $build_dir/6_eco.v

# Extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
foreach corner $backend_corners {
  read_spef -corner $corner $build_dir/6_eco.spef
}
report_corners 6_eco $backend_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_eco_electrical.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/6_eco_hold.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/6_eco_setup.rpt
