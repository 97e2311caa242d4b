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

# axi_clk root delay
# The two clocks are synchronous and every crossing is timed, so the
# axi_clk tree's root gets a chain of delay buffers, added one at a time
# until its registers' mean late arrival at SS reaches clk's. Its tree
# alone arrives about 570 ps earlier.
proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::shard_master} {
      lappend pins $pin
    }
  }
  return $pins
}

set axi_loads [[[$block findBTerm axi_clk] getNet] getITerms]
if {[llength $axi_loads] != 1} {
  utl::error FLW 801 "axi_clk drives [llength $axi_loads] pins after the tree, not its root buffer alone"
}
set axi_root [[lindex $axi_loads 0] getInst]
set delay_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set clk_mean [mean_late_arrival [register_clock_pins clk]]
set axi_registers [register_clock_pins axi_clk]
set axi_mean [mean_late_arrival $axi_registers]
set delays 0
while {$axi_mean < $clk_mean} {
  set input [[$axi_root findITerm A] getNet]
  set net [odb::dbNet_create $block axi_clk_delay_$delays]
  $net setSigType CLOCK
  set pin [$axi_root findITerm A]
  $pin disconnect
  $pin connect $net
  set buffer [odb::dbInst_create $block $delay_master axi_clk_delay_$delays]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$axi_root getLocation]
  $buffer setPlacementStatus PLACED
  incr delays
  estimate_parasitics -placement
  set axi_mean [mean_late_arrival $axi_registers]
}
puts [format "clock: axi_clk root behind %d delay buffers, register mean %.1f ps against clk's %.1f ps at SS" $delays $axi_mean $clk_mean]
detailed_placement -max_displacement $legal_reach
global_connect
estimate_parasitics -placement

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
# Setup first, then hold at both corners with the margin the shards keep too.
# The kit's hold-buffer cells (HB*xp67) are barred for layout by default;
# hold repair gets them, since buffers alone reached the repair's cell limit
# (RSZ-0060) after 10,588.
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
