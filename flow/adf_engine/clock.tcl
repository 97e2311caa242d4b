# Engine clock trees, balanced against the shards' insertion delay, then timing repair at both corners
source [file dirname [file normalize [info script]]]/setup.tcl

load_engine_stage $build_dir/3_place.odb $sdc
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Clock wires
# Trunks run on M5 in the hub and the channels, at 19 ohm/um against the
# kit's estimate of 51.
set_wire_rc -clock -layer M5

# Trees
# The shards' clock pins are macro sinks, whose views carry the shard tree's
# insertion delay, so the builder clocks them earlier than the engine's own
# registers by about that much.
set clock_buffers {}
foreach size {BUFx4 BUFx8 BUFx12f} {
  lappend clock_buffers ${size}_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set legal_reach {60 120}
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Port budgets after the tree
set ::clock_tree_built 1
read_sdc $sdc

# Tree figures
set report_dir $build_dir/reports
file mkdir $report_dir
report_cts -out_file $report_dir/4_cts_tree.rpt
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

# Timing repair
# Setup first, then hold at both corners with the margin the shards keep too
set hold_margin 10
repair_timing -setup -verbose
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -verbose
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
