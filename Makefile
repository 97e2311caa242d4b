# Implementation flow of the filtering and hairpin engine

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
FLOW_LIB := $(wildcard flow/lib/*.tcl)

# Source lists of both levels, from their design descriptions
design_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1))
SHARD_RTL ?= $(call design_files,designs/adf_shard.json)
ENGINE_RTL ?= $(call design_files,designs/adf_engine.json)

# Shard partition
SHARD_BUILD ?= $(BUILD)/adf_shard
SHARD_SDC ?= constraints/adf_shard.sdc
SHARD_ENV = BUILD_DIR=$(SHARD_BUILD) SDC=$(SHARD_SDC) QT_QPA_PLATFORM=offscreen
SHARD_CORNERS := SS TT FF
SHARD_VIEWS := $(SHARD_BUILD)/adf_shard.lef $(SHARD_CORNERS:%=$(SHARD_BUILD)/adf_shard_%.lib)

.PHONY: all ci signoff shard-synth shard-floorplan shard-global shard-place shard-views shard-check FORCE
all: shard-gds shard-views engine-gds engine-route

# Stage checksums
# A stage reruns when the content of its inputs changes, never on dates
# alone. Its .sum file is rewritten only when the checksums of its scripts,
# inputs, settings and trial overrides differ from the last run.
define checksum
@mkdir -p $(@D)
@{ echo '$(1)'; sha256sum $(2); env | grep '^OVERRIDE_' | sort; true; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage, keeping its log, and shows the log's end on failure. A name
# in the constraints or scripts that matches no object is only a warning to
# the timer, so the log is searched for one.
define run_stage
@echo "$(2)"
@$(1) > $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }
@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.|no valid objects)' $(2).log \
  || { echo "$(2): names above match no object"; exit 1; }
endef

shard-synth: $(SHARD_BUILD)/1_synth.v
shard-floorplan: $(SHARD_BUILD)/2_floorplan.odb
shard-global: $(SHARD_BUILD)/3_1_global_place.odb
shard-place: $(SHARD_BUILD)/3_place.odb
shard-views: $(SHARD_VIEWS)

$(SHARD_BUILD)/1_synth.sum: FORCE
	$(call checksum,adf_shard $(SHARD_RTL),$(SHARD_RTL) flow/synth/synth.tcl flow/lib/platform.tcl)

$(SHARD_BUILD)/1_synth.v: $(SHARD_BUILD)/1_synth.sum
	$(call run_stage,DESIGN=adf_shard RTL_FILES="$(SHARD_RTL)" OUT_DIR=$(SHARD_BUILD) $(YOSYS) -c flow/synth/synth.tcl,$(SHARD_BUILD)/1_synth)
	@ln -sf 1_synth.v $(SHARD_BUILD)/synth.v
	@cat $(SHARD_BUILD)/1_synth_cells.rpt

$(SHARD_BUILD)/2_floorplan.sum: FORCE | $(SHARD_BUILD)/1_synth.v
	$(call checksum,$(SHARD_ENV),$(SHARD_BUILD)/1_synth.v $(SHARD_SDC) $(FLOW_LIB) $(addprefix flow/adf_shard/,setup.tcl floorplan.tcl pdn.tcl))

$(SHARD_BUILD)/2_floorplan.odb: $(SHARD_BUILD)/2_floorplan.sum
	$(call run_stage,$(SHARD_ENV) $(OPENROAD) flow/adf_shard/floorplan.tcl,$(SHARD_BUILD)/2_floorplan)
	@grep -h '^outline\|^scan swap\|^keep-outs' $(SHARD_BUILD)/2_floorplan.log

# Global placement stops on an unconstrained endpoint, an illegal macro or a
# supply pin off the grid, and the stage rule on a name that matches nothing
$(SHARD_BUILD)/3_1_global_place.sum: FORCE | $(SHARD_BUILD)/2_floorplan.odb
	$(call checksum,$(SHARD_ENV),$(SHARD_BUILD)/2_floorplan.odb $(SHARD_SDC) $(FLOW_LIB) $(addprefix flow/adf_shard/,setup.tcl global_place.tcl))

$(SHARD_BUILD)/3_1_global_place.odb: $(SHARD_BUILD)/3_1_global_place.sum
	$(call run_stage,$(SHARD_ENV) $(OPENROAD) flow/adf_shard/global_place.tcl,$(SHARD_BUILD)/3_1_global_place)
	@grep -h '^output stations\|^scan chains\|^constraints:\|^macros:\|^supply:\|^3_1' $(SHARD_BUILD)/3_1_global_place.log

$(SHARD_BUILD)/3_place.sum: FORCE | $(SHARD_BUILD)/3_1_global_place.odb
	$(call checksum,$(SHARD_ENV),$(SHARD_BUILD)/3_1_global_place.odb $(SHARD_SDC) $(FLOW_LIB) $(addprefix flow/adf_shard/,setup.tcl place.tcl))

$(SHARD_BUILD)/3_place.odb: $(SHARD_BUILD)/3_place.sum
	$(call run_stage,$(SHARD_ENV) $(OPENROAD) flow/adf_shard/place.tcl,$(SHARD_BUILD)/3_place)
	@grep -h '^timing repair\|^supply:\|^3_place' $(SHARD_BUILD)/3_place.log
	@grep -h -A4 '^cells ' $(SHARD_BUILD)/reports/3_place.rpt

# Views for the engine, each in a session of its own: the abstract, and a
# timing model for each corner. They come from the routed shard with its
# parasitics after the ECO; CI takes them from the placed shard
# (SHARD_VIEW_STAGE=3_place).
SHARD_FINAL_STAGE ?= 6_eco
SHARD_VIEW_STAGE ?= $(SHARD_FINAL_STAGE)
SHARD_VIEW_INPUTS = $(SHARD_BUILD)/$(SHARD_VIEW_STAGE).odb $(if $(filter 6_%,$(SHARD_VIEW_STAGE)),$(SHARD_BUILD)/$(SHARD_VIEW_STAGE).spef)
SHARD_VIEW_ENV = $(SHARD_ENV) VIEW_STAGE=$(SHARD_VIEW_STAGE)
$(SHARD_BUILD)/views.sum: FORCE | $(SHARD_VIEW_INPUTS)
	$(call checksum,$(SHARD_VIEW_ENV),$(SHARD_VIEW_INPUTS) $(SHARD_SDC) $(FLOW_LIB) $(addprefix flow/adf_shard/,setup.tcl views.tcl))

$(SHARD_BUILD)/adf_shard.lef: $(SHARD_BUILD)/views.sum
	$(call run_stage,$(SHARD_VIEW_ENV) VIEW=lef $(OPENROAD) flow/adf_shard/views.tcl,$(SHARD_BUILD)/views_lef)

$(SHARD_BUILD)/adf_shard_%.lib: $(SHARD_BUILD)/views.sum
	$(call run_stage,$(SHARD_VIEW_ENV) VIEW=$* $(OPENROAD) flow/adf_shard/views.tcl,$(SHARD_BUILD)/views_$*)

# Floorplan and scan targets on the placed shard
shard-check: $(SHARD_BUILD)/3_place.odb
	@$(SHARD_ENV) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|license'; exit $${PIPESTATUS[0]}

# Continuous integration: benches and mutants, the shard through placement,
# early sign-off of both levels, and the floorplan and scan targets
ci:
	@flow/ci.sh

# Both levels to GDS from a clean checkout, the sign-off command on each
# and the project's own checks. It takes hours and runs outside CI.
signoff:
	@flow/signoff.sh

include flow/adf_shard/backend.mk
-include flow/adf_engine/engine.mk
-include flow/metrics/metrics.mk
include flow/handoff.mk
-include model/murphi/model.mk
-include flow/sim/sim.mk
