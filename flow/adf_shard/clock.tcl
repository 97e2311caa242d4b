# Shard clock tree, SRAM clocks on the register tree, then timing repair at both corners
source [file dirname [file normalize [info script]]]/setup.tcl
source $::flow_lib/checks.tcl
source [file dirname [file normalize [info script]]]/sram_clock.tcl

set backend_corners {slow fast}
load_stage $build_dir/3_place.odb $sdc $backend_corners
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Clock wires
# The kit's clock estimate is 51 ohm/um, while the tree's trunks run on M5
# at 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM clock gates
# Every SRAM has a clock gate of its own. The tree builder puts such gates
# on a macro tree of their own, balanced apart from the registers, so they
# come off the clock before the tree is built and go back on the register
# tree after it.
set sram_gates [sram_clock_gates $block]
foreach pair $sram_gates {
  [[lindex $pair 0] findITerm CLK] disconnect
}

# Register tree
# LVT buffers, as the flops. The dummy loads are left out, since with two
# corners loaded the builder picks them from the fast corner's Liberty and
# stops (CTS-0118). They made no difference to the skew in a one-corner trial.
# No non-default rule: the detailed router drops a rule's taper at the pins
# of a net it moves, which left the ECO's trunk nets in shorts (r15).
set clock_buffers {}
foreach size {BUFx4 BUFx8 BUFx12f} {
  lappend clock_buffers ${size}_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Register arrivals
set registers [shard_registers $block]
set register_mean [register_mean_arrival $registers]

# SRAM clocks on the register tree
# Each gate tries the leaf net nearest to it and every net above that leaf
# up to the root buffer (hang_gate). The clock port's own net is left out:
# a gate there saw the clock 170 ps before the registers, and its enable,
# decoded from the request pins, missed the gate's 80 ps setup.
set leaf_drivers [leaf_clock_drivers $registers]

foreach pair $sram_gates {
  lassign $pair gate sram
  lassign [hang_gate $gate $sram $leaf_drivers $register_mean] net offset
  puts [format "clock: %s on %s, %+.1f ps from the register mean at SS" [$sram getName] $net $offset]
}

# Repeaters to far gates
# Both mapping gates stand at the south edge, about 180 um of wire from the
# root buffer whose net they take, which left 250 ps of slew at their clock
# pins at this estimate and 322 ps after routing (r20). A gate that sees
# more than gate_slew_limit gets a repeater halfway along its wire.
# The wires of the hung gates are estimated first: in r21 the loop read
# the estimate from before the hang, and passed a gate at 505 ps.
set gate_slew_limit 150
estimate_parasitics -placement
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set repeaters 0
foreach pair $sram_gates {
  lassign $pair gate sram
  set pin [sta::find_pin [$gate getName]/CLK]
  set slew [get_property $pin slew_max]
  if {$slew <= $gate_slew_limit} {
    continue
  }
  set net [[$gate findITerm CLK] getNet]
  lassign [[net_driver $net] getLocation] x0 y0
  lassign [$gate getLocation] x1 y1
  insert_buffer -buffer_cell [lindex $clock_buffers end] -net [$net getName] -load_pins $pin \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -buffer_name sram_clock_repeater_$repeaters
  estimate_parasitics -placement
  puts [format "clock: %s repeater on %s, slew %.1f to %.1f ps, %+.1f ps from the register mean at SS" [$sram getName] \
    [$net getName] $slew [get_property $pin slew_max] [expr {[late_arrival [$sram getName]/clk] - $register_mean}]]
  incr repeaters
}
detailed_placement
estimate_parasitics -placement

# Port budgets after the tree
# The constraints count the port delays from the registers' mean arrival,
# which exists only now.
set ::clock_tree_built 1
read_sdc $sdc

# Tree figures
# Latencies are the sign-off measure, midway between early and late at each
# corner. Skew counts registers only, the SRAMs stand as their offsets.
set report $build_dir/reports/4_cts_clock.rpt
file mkdir [file dirname $report]
report_cts -out_file $build_dir/reports/4_cts_tree.rpt
report_clock_skew > $report
report_clock_latency >> $report
lassign [::clock_arrival::measure clk] name register_latency register_means
set file [open $report a]
foreach corner $backend_corners {
  set values {}
  dict for {pin corners} $register_latency {
    lappend values [dict get $corners $corner]
  }
  set mean [dict get $register_means $corner]
  set line [format "clock: %s registers %d, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner [llength $values] \
    [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
    [expr {$mean * 1e12}] [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) * 1e12}]]
  puts $line
  puts $file $line
  foreach pair $sram_gates {
    set pin [sta::find_pin [[lindex $pair 1] getName]/clk]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
    set line [format "clock: %s %s %.1f ps (%+.1f), slew %.1f ps" $corner [get_full_name $pin] \
      [expr {$arrival * 1e12}] [expr {($arrival - $mean) * 1e12}] [get_property $pin slew_max]]
    puts $line
    puts $file $line
  }
}
close $file

# Timing repair
# Setup first, then hold at both corners with a margin, which covers the few
# ps by which hold inside a block reads worse in flat timing.
set hold_margin 10
repair_timing -setup -verbose
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -verbose
puts "hold buffers: [expr {[llength [$block getInsts]] - $cells_before}]"

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply {VDD VSS}
estimate_parasitics -placement

# Timing at both corners
foreach corner $backend_corners {
  set scene [sta::find_scene $corner]
  puts [format "4_cts %s: setup wns %s tns %s, hold wns %s tns %s" $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
    [sta::format_time [sta::worst_slack_scene $scene min] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
}
report_stage 4_cts $build_dir/reports
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/reports/4_cts_hold.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $build_dir/reports/4_cts_hold.rpt

write_db $build_dir/4_cts.odb
