# Address-dependent filtering and hairpin engine, assembled from the engine
# logic and eight shard partitions.
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 cells of the engine's own logic

[limits]
ir_drop_pct = 2.5              # the engine grid's share of the 3% per-rail drop; each shard takes 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode. The first entry that matches binds.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.840
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.680
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Port budgets in the functional mode, against the mean clock arrival at the
# port registers. Each interface's budget covers both directions of its
# handshake.
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.336]

[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.0, 0.294]
output_ns = [0.0, 0.294]

[[timing.port]]
name = "punt_*"
modes = ["func"]
input_ns = [0.0, 0.462]
output_ns = [0.0, 0.462]

[[timing.port]]
name = ["s_axi_*", "axi_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.840]
output_ns = [0.0, 0.840]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Scan shift at 100 MHz: every port gets 40% of the shift period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Neighbouring partitions drive and load every port alike, clocks included.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput, latency and network round trip, as the testbench prints them
[[goal]]
figure = "bench_max_cycles_per_descriptor"
max = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 26

[[goal]]
figure = "bench_max_round_trip_cycles"
max = 11

[[goal]]
figure = "bench_max_round_trip_spread_cycles"
max = 0

# Outline from RTL freeze on: the bounding box of the L, from the frozen
# shard at exactly 52% utilization (111.0 x 210.1 um), gaps and row channel
# of at most 12 um, and the notch's south edge at the row channel's top
# (about 679.7 x 453.1 um)
[[goal]]
figure = "die_area_um2"
max = 308000
