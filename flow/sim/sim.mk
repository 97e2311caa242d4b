# Scan flush of both levels' gate netlists, latency and round trip of the assembled
# netlists, and the four-state reset check of the engine RTL

SIM_BUILD ?= $(BUILD)/sim
SIM_JOBS ?= 2
SCAN_STAGE ?= 3_place
SCAN_SIMULATOR ?= verilator
SHARD_SCAN_ODB ?= $(SHARD_BUILD)/$(SCAN_STAGE).odb
ENGINE_SCAN_ODB ?= $(or $(ENGINE_BUILD),$(BUILD)/adf_engine)/$(SCAN_STAGE).odb
SHARD_SCAN_NETLIST ?= $(SIM_BUILD)/adf_shard.v
ENGINE_SCAN_NETLIST ?= $(SIM_BUILD)/adf_engine.v
RESET_CYCLES ?= 1
RESET_REPLACE ?=

.PHONY: scan-flush scan-flush-shard scan-flush-engine netlist-latency reset-check

scan-flush: scan-flush-shard scan-flush-engine

# The checks take the databases as they are and never build them, so that a
# check cannot rerun a stage. The netlist is written again on every run.
define scan_netlist
@test -f $(1) || { echo "$(or $(2),scan flush): FAIL, no database $(1)"; exit 1; }
@mkdir -p $(@D)
ODB=$(1) NETLIST=$@ $(OPENROAD) flow/sim/write_netlist.tcl > $(@:.v=_netlist.log) 2>&1 \
  || { tail -5 $(@:.v=_netlist.log); echo "$(or $(2),scan flush): FAIL, no netlist from $(1)"; exit 1; }
endef

$(SIM_BUILD)/adf_shard.v: FORCE
	$(call scan_netlist,$(SHARD_SCAN_ODB))

$(SIM_BUILD)/adf_engine.v: FORCE
	$(call scan_netlist,$(ENGINE_SCAN_ODB))

scan-flush-shard: $(SHARD_SCAN_NETLIST)
	python3 flow/sim/scan_flush.py --top adf_shard --netlist $< --build $(SIM_BUILD)/flush_shard \
	  --simulator $(SCAN_SIMULATOR) --jobs $(SIM_JOBS)

# The engine's netlist links the shard's, which stands in it eight times
scan-flush-engine: $(ENGINE_SCAN_NETLIST) $(SHARD_SCAN_NETLIST)
	python3 flow/sim/scan_flush.py --top adf_engine --netlist $(ENGINE_SCAN_NETLIST) \
	  --netlist $(SHARD_SCAN_NETLIST) --build $(SIM_BUILD)/flush_engine \
	  --simulator $(SCAN_SIMULATOR) --jobs $(SIM_JOBS)

# The bench's latency and round trip runs on the engine's netlist with the
# shard's at every placement. Ready netlists can be given instead of the
# final databases.
LATENCY_BUILD ?= $(SIM_BUILD)/latency
LATENCY_ENGINE_ODB ?= $(or $(ENGINE_BUILD),$(BUILD)/adf_engine)/$(ENGINE_FINAL_STAGE).odb
LATENCY_SHARD_ODB ?= $(SHARD_BUILD)/$(SHARD_FINAL_STAGE).odb
LATENCY_ENGINE_NETLIST ?= $(LATENCY_BUILD)/adf_engine.v
LATENCY_SHARD_NETLIST ?= $(LATENCY_BUILD)/adf_shard.v
LATENCY_RUNS ?= latency round_trip

$(LATENCY_BUILD)/adf_engine.v: FORCE
	$(call scan_netlist,$(LATENCY_ENGINE_ODB),netlist latency)

$(LATENCY_BUILD)/adf_shard.v: FORCE
	$(call scan_netlist,$(LATENCY_SHARD_ODB),netlist latency)

netlist-latency: $(LATENCY_ENGINE_NETLIST) $(LATENCY_SHARD_NETLIST)
	python3 flow/sim/netlist_latency.py --engine $(LATENCY_ENGINE_NETLIST) --shard $(LATENCY_SHARD_NETLIST) \
	  --build $(LATENCY_BUILD) --runs $(LATENCY_RUNS) --jobs $(SIM_JOBS)

# Both resets low for RESET_CYCLES clk edges. One edge is the least that the
# interface specification allows.
reset-check:
	python3 flow/sim/reset_check.py --design designs/adf_engine.json --build $(SIM_BUILD)/reset \
	  --reset-cycles $(RESET_CYCLES) $(RESET_REPLACE:%=--replace %)
