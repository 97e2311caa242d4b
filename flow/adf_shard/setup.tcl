# Settings of the shard partition
source [file dirname [file normalize [info script]]]/../lib/session.tcl

set level adf_shard
set build_dir $::env(BUILD_DIR)
set sdc $::env(SDC)
set corners {slow}

# Size
# The core is sized from the scan netlist's cell area so that cells, taps
# and SRAMs fill 52% of it once placement repair has added its buffers
# (about 6% of the cell area on this shard).
set utilization 0.52
set placement_growth 1.06
set core_margin_x 0.432
set core_margin_y 0.540

# Outline grid
# Widths step by 0.432 um (sites, M3 and M5 tracks). Heights of 1.08 um plus
# whole 2.16 um steps keep the rows whole and put the M4 pins on tracks for a
# copy placed R0 or R180 on the engine's 0.432 um origin grid.
set size_grid_x 0.432
set size_grid_y 2.160
set size_offset_y 1.080

# SRAM band
# Each pin channel carries 545 signals out of a mapping way and two filter
# ways, on M3 and M5 upright. The channels also set the shard's width. At
# 21.6 um (the channel mouth about half full) the shard is about 111 um wide
# and 208 um tall, and the engine's two rows then fill its 3:2 outline with
# the least empty area. At 16.2 um it was 100 x 228 um, which left a 134 um
# strip empty east of A4. The channel holds no rows, so no cell lands in it. The 2.16 um halo above the band and
# at its ends gives those wires room to turn onto M2 and M4 before the first
# row, whose rails and strap vias crowd M1 to M4.
set sram_channel 21.6
set sram_halo 2.16
# Clock gate islands in the channels, wider than a strap pitch and pair, so
# that one pair of M5 straps always crosses each
set gate_island_width 5.184
# Stacked filter ways stand 20 M4 pitches apart: abutted, the wires onto
# their facing end pins broke M4 spacing (run r04).
set filter_gap_pitches 20
set map_master fakeram_256x128
set filter_master fakeram_256x64

# Pins
# Bus bits take every second M4 track from the north edge down, the request
# fields that reach the SRAMs first. The north edge faces the row channel in
# both rows, since the north row is placed R180.
set bus_layer M4
set bus_track_step 2
set bus_band 52.0

# Placement
# Output station registers are upsized, since the output budget leaves them
# 120 ps to the pin. Timing repair works to a margin that legalization and
# the clock tree take back. It stops at half the failing endpoints and 1,000
# iterations: twice the effort took 2.5 times as long and left the same worst
# slack.
set station_flop SDFHx4_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
set port_buffer_cell BUFx2_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
set setup_margin 10
# Signal wires extracted 19% above the placement estimate on r20's routed
# database (median over 9,260 nets of 2 fF and more, every size alike), and
# 10% above the global routes. The placement estimate is scaled to match.
set signal_cap_scale 1.19
set repair_effort {-repair_tns 50 -max_iterations 1000}

# Routing and supply
set min_routing_layer M2
set max_routing_layer M5
set supply_pin_layer M5

# Taps every 25 um in a row, as the kit's own script, against the 30 um rule
set tap_distance 25

# Scan
set scan_enable scan_en
set scan_chains 4

# Trial overrides from the environment, for example OVERRIDE_scan_chains=3
foreach {name value} [array get ::env OVERRIDE_*] {
  set [string range $name 9 end] $value
}
