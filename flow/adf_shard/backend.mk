# Shard clock tree, routing and layout stream, after placement

KLAYOUT ?= klayout
SHARD_BACKEND_ENV = $(SHARD_ENV) KLAYOUT=$(KLAYOUT)

# The database that leaves the shard (SHARD_FINAL_STAGE, set in the
# Makefile) is the first ECO pass (6_eco). Each pass leaves the SRAM clock
# nets as routed.

.PHONY: shard-cts shard-route shard-eco shard-gds
shard-cts: $(SHARD_BUILD)/4_cts.odb
shard-route: $(SHARD_BUILD)/6_final.spef
shard-eco: $(SHARD_BUILD)/6_eco.odb
shard-gds: $(SHARD_BUILD)/$(SHARD_FINAL_STAGE).gds

$(SHARD_BUILD)/4_cts.sum: FORCE | $(SHARD_BUILD)/3_place.odb
	$(call checksum,$(SHARD_ENV),$(SHARD_BUILD)/3_place.odb $(SHARD_SDC) $(FLOW_LIB) $(addprefix flow/adf_shard/,setup.tcl clock.tcl sram_clock.tcl))

$(SHARD_BUILD)/4_cts.odb: $(SHARD_BUILD)/4_cts.sum
	$(call run_stage,$(SHARD_ENV) $(OPENROAD) flow/adf_shard/clock.tcl,$(SHARD_BUILD)/4_cts)
	@grep -h '^clock\|^hold buffers\|^4_cts' $(SHARD_BUILD)/4_cts.log

# Routing in three sessions: global route with repair, detailed route with
# fill and the final views, then extraction and timing at both corners
SHARD_ROUTE := $(SHARD_SDC) $(FLOW_LIB) $(addprefix flow/adf_shard/,setup.tcl route.tcl)

$(SHARD_BUILD)/5_1_grt.sum: FORCE | $(SHARD_BUILD)/4_cts.odb
	$(call checksum,$(SHARD_ENV) FLOW_THREADS=8 ROUTE_STEP=global,$(SHARD_BUILD)/4_cts.odb $(SHARD_ROUTE))

$(SHARD_BUILD)/5_1_grt.odb: $(SHARD_BUILD)/5_1_grt.sum
	$(call run_stage,$(SHARD_ENV) FLOW_THREADS=8 ROUTE_STEP=global $(OPENROAD) flow/adf_shard/route.tcl,$(SHARD_BUILD)/5_1_grt)
	@grep -h '^5_1_grt\|^antenna' $(SHARD_BUILD)/5_1_grt.log

$(SHARD_BUILD)/5_route.sum: FORCE | $(SHARD_BUILD)/5_1_grt.odb
	$(call checksum,$(SHARD_ENV) FLOW_THREADS=8 ROUTE_STEP=detailed,$(SHARD_BUILD)/5_1_grt.odb $(SHARD_ROUTE))

$(SHARD_BUILD)/5_route.odb: $(SHARD_BUILD)/5_route.sum
	$(call run_stage,$(SHARD_ENV) FLOW_THREADS=8 ROUTE_STEP=detailed $(OPENROAD) flow/adf_shard/route.tcl,$(SHARD_BUILD)/5_route)
	@grep -h '^5_route\|^routing\|^antenna' $(SHARD_BUILD)/5_route.log

$(SHARD_BUILD)/6_final.sum: FORCE | $(SHARD_BUILD)/5_route.odb
	$(call checksum,$(SHARD_ENV) ROUTE_STEP=final,$(SHARD_BUILD)/6_final.odb $(SHARD_ROUTE))

$(SHARD_BUILD)/6_final.spef: $(SHARD_BUILD)/6_final.sum
	$(call run_stage,$(SHARD_ENV) ROUTE_STEP=final $(OPENROAD) flow/adf_shard/route.tcl,$(SHARD_BUILD)/6_final)
	@grep -h '^6_final' $(SHARD_BUILD)/6_final.log

# ECO on the routed database: repair on extracted parasitics, local
# re-route and extraction, in one session
$(SHARD_BUILD)/6_eco.sum: FORCE | $(SHARD_BUILD)/6_final.spef
	$(call checksum,$(SHARD_ENV) FLOW_THREADS=6,$(SHARD_BUILD)/6_final.odb $(SHARD_BUILD)/6_final.spef $(SHARD_SDC) $(FLOW_LIB) $(addprefix flow/adf_shard/,setup.tcl eco.tcl))

$(SHARD_BUILD)/6_eco.odb: $(SHARD_BUILD)/6_eco.sum
	$(call run_stage,$(SHARD_ENV) FLOW_THREADS=6 $(OPENROAD) flow/adf_shard/eco.tcl,$(SHARD_BUILD)/6_eco)
	@grep -h '^6_eco' $(SHARD_BUILD)/6_eco.log

$(SHARD_BUILD)/6_eco.def $(SHARD_BUILD)/6_eco.v $(SHARD_BUILD)/6_eco.spef: $(SHARD_BUILD)/6_eco.odb ;

# Second and third passes, which r22's layout needed (commit ae2aca4) and
# r26's does not. They stay for that layout, outside the build.
# Second pass on the first pass's database: the long-wire search takes
# the 200 worst endpoints, and in r22 a failing SRAM write-data pin was
# not among them
$(SHARD_BUILD)/6_eco2.sum: FORCE | $(SHARD_BUILD)/6_eco.spef
	$(call checksum,$(SHARD_ENV) FLOW_THREADS=6 ECO_FROM=6_eco ECO_TO=6_eco2,$(SHARD_BUILD)/6_eco.odb $(SHARD_BUILD)/6_eco.spef $(SHARD_SDC) $(FLOW_LIB) $(addprefix flow/adf_shard/,setup.tcl eco.tcl))

$(SHARD_BUILD)/6_eco2.odb: $(SHARD_BUILD)/6_eco2.sum
	$(call run_stage,$(SHARD_ENV) FLOW_THREADS=6 ECO_FROM=6_eco ECO_TO=6_eco2 $(OPENROAD) flow/adf_shard/eco.tcl,$(SHARD_BUILD)/6_eco2)
	@grep -h '^6_eco2' $(SHARD_BUILD)/6_eco2.log

$(SHARD_BUILD)/6_eco2.def $(SHARD_BUILD)/6_eco2.v $(SHARD_BUILD)/6_eco2.spef: $(SHARD_BUILD)/6_eco2.odb ;

# Third pass: the SRAM gate enable left by the second (r22)
$(SHARD_BUILD)/6_eco3.sum: FORCE | $(SHARD_BUILD)/6_eco2.spef
	$(call checksum,$(SHARD_ENV) FLOW_THREADS=6 ECO_FROM=6_eco2 ECO_TO=6_eco3,$(SHARD_BUILD)/6_eco2.odb $(SHARD_BUILD)/6_eco2.spef $(SHARD_SDC) $(FLOW_LIB) $(addprefix flow/adf_shard/,setup.tcl eco.tcl))

$(SHARD_BUILD)/6_eco3.odb: $(SHARD_BUILD)/6_eco3.sum
	$(call run_stage,$(SHARD_ENV) FLOW_THREADS=6 ECO_FROM=6_eco2 ECO_TO=6_eco3 $(OPENROAD) flow/adf_shard/eco.tcl,$(SHARD_BUILD)/6_eco3)
	@grep -h '^6_eco3' $(SHARD_BUILD)/6_eco3.log

$(SHARD_BUILD)/6_eco3.def $(SHARD_BUILD)/6_eco3.v $(SHARD_BUILD)/6_eco3.spef: $(SHARD_BUILD)/6_eco3.odb ;

# Layout stream from the final DEF and the kit's cell layouts
$(SHARD_BUILD)/6_gds.sum: FORCE | $(SHARD_BUILD)/$(SHARD_FINAL_STAGE).def
	$(call checksum,$(SHARD_BACKEND_ENV) STAGE=$(SHARD_FINAL_STAGE),$(SHARD_BUILD)/$(SHARD_FINAL_STAGE).def flow/lib/platform.tcl flow/gds.tcl)

$(SHARD_BUILD)/$(SHARD_FINAL_STAGE).gds: $(SHARD_BUILD)/6_gds.sum
	$(call run_stage,$(SHARD_BACKEND_ENV) DESIGN=adf_shard STAGE=$(SHARD_FINAL_STAGE) tclsh flow/gds.tcl,$(SHARD_BUILD)/6_gds)
	@grep -h '^gds' $(SHARD_BUILD)/6_gds.log

# Written by the detailed routing session
$(SHARD_BUILD)/6_final.odb $(SHARD_BUILD)/6_final.def $(SHARD_BUILD)/6_final.v: $(SHARD_BUILD)/5_route.odb ;
