# Engine supply grid: rails and M5 straps in the cell rows, M6 and M7 straps over everything, M8 and M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Core grid
# M5 straps take the rails up in the hub and the channels. M6 straps cross
# every shard's M5 supply pins at right angles. The M8 and M9 mesh carries
# the bumps (about 16 um pads on a 50 um pitch), so each rail has a strap
# under every pad. M8 and M9 carry no signals, so their straps are the
# kit's widest (2 um) on a 12.5 um pitch. With 1.6 um straps on 25 um the
# drop was 3.0% (r24), most of it in the M7 runs from the M8 straps to the
# line across each shard's middle, where the drop analysis loads a shard.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 -offset 1.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 0.400 -pitch 12.500 -offset 5.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 0.400 -pitch 12.500 -offset 5.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the stock cut pitch break the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Shards
# A shard brings its supply out on M5 straps, which the M6 straps above join
define_pdn_grid -name shard -macro -cells $shard_master -grid_over_boundary
add_pdn_connect -grid shard -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
