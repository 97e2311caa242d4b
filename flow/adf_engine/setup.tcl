# Settings of the engine top level
source [file dirname [file normalize [info script]]]/../lib/session.tcl

set level adf_engine
set build_dir $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set sdc $::env(SDC)
set shard_lef $::env(SHARD_LEF)
set shard_lib $::env(SHARD_LIB)
if {[info exists ::env(SHARD_LIB_FAST)]} {
  set shard_lib_fast $::env(SHARD_LIB_FAST)
}
set corners {slow}
set shard_master adf_shard

# Outline
# A 3:2 rectangle whose north-east corner (40% of the width, 50% of the
# height) is the notch for the packet buffer. The size follows from the
# shard's outline and the strips and channels below.
set aspect 1.5
set notch_width_share 0.4
set notch_height_share 0.5

# Strips and channels
# Shard origins sit on a 0.432 um grid (M5 pitch and site width), so the hub
# and the gaps are rounded to it, the gaps downwards.
set hub_width 36.0
set shard_gap 12.0
set row_channel 12.0
set access_strip 6.0
# The south row stands on a strip of rows for the cells of the punt, AXI,
# scan and clock pins, which lie on the south edge under shards 0 and 1, so
# that their registers stand under the pins rather than in the hub or a gap.
set south_strip 4.32
set origin_grid 0.432
set shard_halo 1.08
set core_margin_x 0.432
set core_margin_y 0.270
# Global route tiles: 15 M2 pitches of 38 nm as the router rounds them
set gcell_size 0.570

# Routing and supply
# Signals stay on M2 to M7, over the shards on M6 and M7. M8 and M9 carry the
# supply mesh only.
set min_routing_layer M2
set max_routing_layer M7
set notch_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set tap_distance 25

# Scan
# Chains 0 to 31 run through the shards, four each, and each begins and ends
# on a flop of the engine's own. The shard budgets time scan_in and scan_out
# from and to such a flop, and a direct route between the engine's scan pins
# and the far shards would not fit the cycle. Chains 32 to 35 take the
# engine's clk registers and chain 36 its axi_clk registers.
set scan_enable scan_en
set shard_scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set shard_scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_hub_flop SDFHx2_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
set own_scan_chains {clk {32 33 34 35} axi_clk {36}}
set port_buffer_cell BUFx2_ASAP7_75t_[vt_tag [lindex $vt_list 0]]

# Clock structure
# Buffers every 100 um on the trunks and branches, axi_clk's twin 2 um east
# of clk's. The station's registers are found by instance name, and leave
# 4 um of each row next to the verdict pins to the port's cells. The shard's
# own insertion at SS, from its final tree, is what the engine's registers
# must add to a shard pin's arrival.
set trunk_step 100.0
set twin_spacing 2.0
set station_cells {^u_verdict_station[./]}
set station_port_room 4.0
set shard_insertion_slow 217.0

# Verdict send words, in the hub rows within 12 um of its east edge
set send_word_cells {^u_output_store\.verdict_send_word}
set send_word_span 12.0

# Timing during placement
set placement_density 0.55

# A saved stage with both corners, the shard's view of each among them
proc load_engine_stage {odb sdc} {
  read_db $odb
  define_corners slow fast
  source $::platform_dir/liberty_suppressions.tcl
  foreach corner {slow fast} {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_liberty -corner slow $::shard_lib
  read_liberty -corner fast $::shard_lib_fast
  read_sdc $sdc
  set_layer_rc_from_kit
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup wns %s tns %s, hold wns %s tns %s" $stage $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
}

proc minutes_since {start} {
  return [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
}
