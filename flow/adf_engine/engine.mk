# Engine top level: synthesis with the shard as a black box, floorplan, placement and the hop budgets
# Thread counts are pinned per stage, since results differ between counts.

ENGINE_BUILD ?= $(BUILD)/adf_engine
ENGINE_SLANG_ARGS ?= --blackboxed-module adf_shard
ENGINE_SDC ?= constraints/adf_engine.sdc
ENGINE_NETLIST ?= $(ENGINE_BUILD)/1_synth.v
# Database that sign-off reads: the ECO pass on the routed engine
ENGINE_FINAL_STAGE ?= 6_eco
SHARD_LEF ?= $(SHARD_BUILD)/adf_shard.lef
SHARD_LIB ?= $(SHARD_BUILD)/adf_shard_SS.lib
ENGINE_ENV = BUILD_DIR=$(ENGINE_BUILD) NETLIST=$(ENGINE_NETLIST) SDC=$(ENGINE_SDC) \
  SHARD_LEF=$(SHARD_LEF) SHARD_LIB=$(SHARD_LIB) QT_QPA_PLATFORM=offscreen
ENGINE_FLOORPLAN := $(addprefix flow/adf_engine/,setup.tcl floorplan.tcl pdn.tcl pins.tcl)
ENGINE_PLACE := $(addprefix flow/adf_engine/,setup.tcl place.tcl hop.tcl)

.PHONY: engine-synth engine-floorplan engine-place engine-budget
engine-synth: $(ENGINE_BUILD)/1_synth.v
engine-floorplan: $(ENGINE_BUILD)/2_floorplan.odb
engine-place: $(ENGINE_BUILD)/3_place.odb

# The shard stays a black box, so that the engine netlist holds only its own cells
$(ENGINE_BUILD)/1_synth.sum: FORCE
	$(call checksum,adf_engine $(ENGINE_SLANG_ARGS) $(ENGINE_RTL),$(ENGINE_RTL) flow/synth/synth.tcl flow/lib/platform.tcl)

$(ENGINE_BUILD)/1_synth.v: $(ENGINE_BUILD)/1_synth.sum
	$(call run_stage,DESIGN=adf_engine SLANG_ARGS="$(ENGINE_SLANG_ARGS)" RTL_FILES="$(ENGINE_RTL)" OUT_DIR=$(ENGINE_BUILD) $(YOSYS) -c flow/synth/synth.tcl,$(ENGINE_BUILD)/1_synth)
	@cat $(ENGINE_BUILD)/1_synth_cells.rpt

# The shard's views come from its placed database unless SHARD_LEF and
# SHARD_LIB name others
$(ENGINE_BUILD)/2_floorplan.sum: FORCE | $(ENGINE_NETLIST) $(SHARD_LEF) $(SHARD_LIB)
	$(call checksum,$(ENGINE_SDC) $(ENGINE_NETLIST),$(ENGINE_NETLIST) $(SHARD_LEF) $(SHARD_LIB) $(ENGINE_SDC) $(FLOW_LIB) $(ENGINE_FLOORPLAN))

$(ENGINE_BUILD)/2_floorplan.odb: $(ENGINE_BUILD)/2_floorplan.sum
	$(call run_stage,$(ENGINE_ENV) $(OPENROAD) flow/adf_engine/floorplan.tcl,$(ENGINE_BUILD)/2_floorplan)
	@grep -h '^scan' $(ENGINE_BUILD)/2_floorplan.log
	@cat $(ENGINE_BUILD)/floorplan.txt

$(ENGINE_BUILD)/3_place.sum: FORCE | $(ENGINE_BUILD)/2_floorplan.odb
	$(call checksum,$(ENGINE_SDC) FLOW_THREADS=6,$(ENGINE_BUILD)/2_floorplan.odb $(SHARD_LIB) $(ENGINE_SDC) $(FLOW_LIB) $(ENGINE_PLACE))

$(ENGINE_BUILD)/3_place.odb: $(ENGINE_BUILD)/3_place.sum
	$(call run_stage,$(ENGINE_ENV) FLOW_THREADS=6 $(OPENROAD) flow/adf_engine/place.tcl,$(ENGINE_BUILD)/3_place)
	@grep -h '^scan\|^3_place' $(ENGINE_BUILD)/3_place.log
	@cat $(ENGINE_BUILD)/reports/3_place_figures.txt $(ENGINE_BUILD)/reports/hop.txt

# Placed estimates of the hops that the shard budgets rest on
engine-budget:
	@mkdir -p $(ENGINE_BUILD)/budget
	@for corner in slow fast; do \
	  CORNER=$$corner OUT_DIR=$(ENGINE_BUILD)/budget $(OPENROAD) flow/adf_engine/budget.tcl > $(ENGINE_BUILD)/budget/$$corner.log 2>&1 \
	    || { tail -30 $(ENGINE_BUILD)/budget/$$corner.log; exit 1; }; \
	  echo "$$corner corner"; cat $(ENGINE_BUILD)/budget/hops_$$corner.txt; \
	done

# Clock trees, routing and layout stream, on the shard's views of both corners
SHARD_LIB_FAST ?= $(SHARD_BUILD)/adf_shard_FF.lib
SHARD_GDS ?= $(SHARD_BUILD)/$(SHARD_FINAL_STAGE).gds
ENGINE_BACKEND_ENV = $(ENGINE_ENV) SHARD_LIB_FAST=$(SHARD_LIB_FAST)
ENGINE_VIEWS := $(SHARD_LEF) $(SHARD_LIB) $(SHARD_LIB_FAST)
ENGINE_ROUTE := $(ENGINE_SDC) $(FLOW_LIB) $(addprefix flow/adf_engine/,setup.tcl route.tcl)

.PHONY: engine-cts engine-route engine-gds
engine-cts: $(ENGINE_BUILD)/4_cts.odb
engine-route: $(ENGINE_BUILD)/6_final.spef
engine-gds: $(ENGINE_BUILD)/$(ENGINE_FINAL_STAGE).gds

# The tree in two sessions: structure, tree builder and taps, then the
# balance of the gated trees, the axi_clk twin and timing repair
$(ENGINE_BUILD)/4_1_tree.sum: FORCE | $(ENGINE_BUILD)/3_place.odb $(SHARD_LIB_FAST)
	$(call checksum,$(ENGINE_SDC) FLOW_THREADS=6,$(ENGINE_BUILD)/3_place.odb $(ENGINE_VIEWS) $(ENGINE_SDC) $(FLOW_LIB) $(addprefix flow/adf_engine/,setup.tcl clock.tcl clock_procs.tcl))

$(ENGINE_BUILD)/4_1_tree.odb: $(ENGINE_BUILD)/4_1_tree.sum
	$(call run_stage,$(ENGINE_BACKEND_ENV) FLOW_THREADS=6 $(OPENROAD) flow/adf_engine/clock.tcl,$(ENGINE_BUILD)/4_1_tree)
	@grep -h '^clock' $(ENGINE_BUILD)/4_1_tree.log

$(ENGINE_BUILD)/4_cts.sum: FORCE | $(ENGINE_BUILD)/4_1_tree.odb
	$(call checksum,$(ENGINE_SDC) FLOW_THREADS=6,$(ENGINE_BUILD)/4_1_tree.odb $(ENGINE_VIEWS) $(ENGINE_SDC) $(FLOW_LIB) $(addprefix flow/adf_engine/,setup.tcl clock_balance.tcl clock_procs.tcl))

$(ENGINE_BUILD)/4_cts.odb: $(ENGINE_BUILD)/4_cts.sum
	$(call run_stage,$(ENGINE_BACKEND_ENV) FLOW_THREADS=6 $(OPENROAD) flow/adf_engine/clock_balance.tcl,$(ENGINE_BUILD)/4_cts)
	@grep -h '^clock\|^hold buffers\|^4_cts' $(ENGINE_BUILD)/4_cts.log

$(ENGINE_BUILD)/5_1_grt.sum: FORCE | $(ENGINE_BUILD)/4_cts.odb
	$(call checksum,ROUTE_STEP=global,$(ENGINE_BUILD)/4_cts.odb $(ENGINE_VIEWS) $(ENGINE_ROUTE))

$(ENGINE_BUILD)/5_1_grt.odb: $(ENGINE_BUILD)/5_1_grt.sum
	$(call run_stage,$(ENGINE_BACKEND_ENV) FLOW_THREADS=8 ROUTE_STEP=global $(OPENROAD) flow/adf_engine/route.tcl,$(ENGINE_BUILD)/5_1_grt)
	@grep -h '^5_1_grt\|^antenna' $(ENGINE_BUILD)/5_1_grt.log

$(ENGINE_BUILD)/6_final.sum: FORCE | $(ENGINE_BUILD)/5_1_grt.odb
	$(call checksum,ROUTE_STEP=detailed FLOW_THREADS=8,$(ENGINE_BUILD)/5_1_grt.odb $(ENGINE_ROUTE))

$(ENGINE_BUILD)/6_final.odb: $(ENGINE_BUILD)/6_final.sum
	$(call run_stage,$(ENGINE_BACKEND_ENV) FLOW_THREADS=8 ROUTE_STEP=detailed $(OPENROAD) flow/adf_engine/route.tcl,$(ENGINE_BUILD)/5_route)
	@grep -h '^5_route\|^routing\|^antenna' $(ENGINE_BUILD)/5_route.log

$(ENGINE_BUILD)/6_spef.sum: FORCE | $(ENGINE_BUILD)/6_final.odb
	$(call checksum,ROUTE_STEP=final,$(ENGINE_BUILD)/6_final.odb $(ENGINE_VIEWS) $(ENGINE_ROUTE))

$(ENGINE_BUILD)/6_final.spef: $(ENGINE_BUILD)/6_spef.sum
	$(call run_stage,$(ENGINE_BACKEND_ENV) ROUTE_STEP=final $(OPENROAD) flow/adf_engine/route.tcl,$(ENGINE_BUILD)/6_final)
	@grep -h '^6_final' $(ENGINE_BUILD)/6_final.log

# ECO on the routed database: slew buffers, sizing and hold repair on the
# extracted wires, local re-route and extraction
.PHONY: engine-eco
engine-eco: $(ENGINE_BUILD)/6_eco.spef

$(ENGINE_BUILD)/6_eco.sum: FORCE | $(ENGINE_BUILD)/6_final.spef
	$(call checksum,$(ENGINE_BACKEND_ENV) FLOW_THREADS=4,$(ENGINE_BUILD)/6_final.odb $(ENGINE_BUILD)/6_final.spef $(ENGINE_VIEWS) $(ENGINE_SDC) $(FLOW_LIB) $(addprefix flow/adf_engine/,setup.tcl eco.tcl clock_procs.tcl))

$(ENGINE_BUILD)/6_eco.spef: $(ENGINE_BUILD)/6_eco.sum
	$(call run_stage,$(ENGINE_BACKEND_ENV) FLOW_THREADS=4 $(OPENROAD) flow/adf_engine/eco.tcl,$(ENGINE_BUILD)/6_eco)
	@grep -h '^6_eco' $(ENGINE_BUILD)/6_eco.log

$(ENGINE_BUILD)/6_eco.odb $(ENGINE_BUILD)/6_eco.def $(ENGINE_BUILD)/6_eco.v: $(ENGINE_BUILD)/6_eco.spef ;

# Second pass from the first's extraction, outside the build
$(ENGINE_BUILD)/6_eco2.sum: FORCE | $(ENGINE_BUILD)/6_eco.spef
	$(call checksum,$(ENGINE_BACKEND_ENV) FLOW_THREADS=4 ECO_FROM=6_eco ECO_TO=6_eco2,$(ENGINE_BUILD)/6_eco.odb $(ENGINE_BUILD)/6_eco.spef $(ENGINE_VIEWS) $(ENGINE_SDC) $(FLOW_LIB) $(addprefix flow/adf_engine/,setup.tcl eco.tcl clock_procs.tcl))

$(ENGINE_BUILD)/6_eco2.spef: $(ENGINE_BUILD)/6_eco2.sum
	$(call run_stage,$(ENGINE_BACKEND_ENV) FLOW_THREADS=4 ECO_FROM=6_eco ECO_TO=6_eco2 $(OPENROAD) flow/adf_engine/eco.tcl,$(ENGINE_BUILD)/6_eco2)
	@grep -h '^6_eco2' $(ENGINE_BUILD)/6_eco2.log

$(ENGINE_BUILD)/6_eco2.odb $(ENGINE_BUILD)/6_eco2.def $(ENGINE_BUILD)/6_eco2.v: $(ENGINE_BUILD)/6_eco2.spef ;

# Layout stream of the final stage with the shard's own
$(ENGINE_BUILD)/6_gds.sum: FORCE | $(ENGINE_BUILD)/$(ENGINE_FINAL_STAGE).odb $(SHARD_GDS)
	$(call checksum,$(SHARD_LEF) $(SHARD_GDS) STAGE=$(ENGINE_FINAL_STAGE),$(ENGINE_BUILD)/$(ENGINE_FINAL_STAGE).def $(SHARD_LEF) $(SHARD_GDS) flow/lib/platform.tcl flow/gds.tcl)

$(ENGINE_BUILD)/$(ENGINE_FINAL_STAGE).gds: $(ENGINE_BUILD)/6_gds.sum
	$(call run_stage,BUILD_DIR=$(ENGINE_BUILD) KLAYOUT=$(KLAYOUT) DESIGN=adf_engine STAGE=$(ENGINE_FINAL_STAGE) BLOCK_LEF="$(SHARD_LEF)" BLOCK_GDS="$(SHARD_GDS)" tclsh flow/gds.tcl,$(ENGINE_BUILD)/6_gds)
	@grep -h '^gds' $(ENGINE_BUILD)/6_gds.log

# Bump feed points for the drop analysis. The fragment is committed; rewrite
# it after a change to the outline or the M9 straps.
.PHONY: engine-bumps
engine-bumps: $(ENGINE_BUILD)/2_floorplan.odb
	$(ENGINE_ENV) BUMPS_OUT=signoff/adf_engine.bumps.toml $(OPENROAD) flow/adf_engine/bumps.tcl 2>&1 | grep '^bumps'
