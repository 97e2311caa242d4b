# Hand-off views of both levels from their final databases

HANDOFF_BUILD ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# The views take the databases as they stand and never build them, so that
# the hand-off cannot rerun a stage. A stage before routing has no SPEF and
# hands over none, which serves for trials only.
define final_files
@for file in $(1); do \
  test -s $$file || { echo "handoff: FAIL, no $$file"; exit 1; }; \
done
endef

.PHONY: handoff handoff-shard handoff-engine
handoff: handoff-shard handoff-engine

# Shard
SHARD_HANDOFF := $(HANDOFF_BUILD)/adf_shard
SHARD_FINAL_SPEF := $(if $(filter 6_%,$(SHARD_FINAL_STAGE)),$(SHARD_BUILD)/$(SHARD_FINAL_STAGE).spef)
SHARD_FINAL_FILES = $(SHARD_BUILD)/$(SHARD_FINAL_STAGE).odb $(SHARD_BUILD)/$(SHARD_FINAL_STAGE).gds $(SHARD_FINAL_SPEF)
SHARD_HANDOFF_ENV = $(SHARD_ENV) FLOW_THREADS=$(HANDOFF_THREADS) VIEW_STAGE=$(SHARD_FINAL_STAGE) VIEW_DIR=$(SHARD_HANDOFF)
SHARD_HANDOFF_VIEWS := $(addprefix $(SHARD_HANDOFF)/adf_shard,.gds .lef .v $(HANDOFF_CORNERS:%=_%.lib) \
  $(HANDOFF_MODES:%=_%.sdc) $(if $(SHARD_FINAL_SPEF),.spef))

$(SHARD_HANDOFF)/views.sum: FORCE
	$(call final_files,$(SHARD_FINAL_FILES))
	$(call checksum,$(SHARD_HANDOFF_ENV),$(SHARD_FINAL_FILES) $(wildcard constraints/adf_shard*.sdc) $(FLOW_LIB) $(addprefix flow/adf_shard/,setup.tcl views.tcl))

$(SHARD_HANDOFF)/adf_shard.gds: $(SHARD_HANDOFF)/views.sum
	cp $(SHARD_BUILD)/$(SHARD_FINAL_STAGE).gds $@

$(SHARD_HANDOFF)/adf_shard.spef: $(SHARD_HANDOFF)/views.sum
	cp $(SHARD_FINAL_SPEF) $@

$(SHARD_HANDOFF)/adf_shard.lef: $(SHARD_HANDOFF)/views.sum
	$(call run_stage,$(SHARD_HANDOFF_ENV) VIEW=lef $(OPENROAD) flow/adf_shard/views.tcl,$(SHARD_HANDOFF)/views_lef)

$(SHARD_HANDOFF)/adf_shard.v: $(SHARD_HANDOFF)/views.sum
	$(call run_stage,$(SHARD_HANDOFF_ENV) VIEW=verilog $(OPENROAD) flow/adf_shard/views.tcl,$(SHARD_HANDOFF)/views_verilog)

$(SHARD_HANDOFF)/adf_shard_%.lib: $(SHARD_HANDOFF)/views.sum
	$(call run_stage,$(SHARD_HANDOFF_ENV) VIEW=$* $(OPENROAD) flow/adf_shard/views.tcl,$(SHARD_HANDOFF)/views_$*)

$(SHARD_HANDOFF)/adf_shard_%.sdc: $(SHARD_HANDOFF)/views.sum
	$(call run_stage,$(SHARD_HANDOFF_ENV) VIEW=sdc SDC=constraints/adf_shard_$*.sdc $(OPENROAD) flow/adf_shard/views.tcl,$(SHARD_HANDOFF)/views_$*)

handoff-shard: $(SHARD_HANDOFF_VIEWS)
	@python3 flow/check_handoff.py --cell adf_shard $^

# Engine
# Its timing models and constraints take the shard's models of the same
# hand-off, one corner each.
ENGINE_HANDOFF := $(HANDOFF_BUILD)/adf_engine
ENGINE_FINAL_SPEF := $(if $(filter 6_%,$(ENGINE_FINAL_STAGE)),$(ENGINE_BUILD)/$(ENGINE_FINAL_STAGE).spef)
ENGINE_FINAL_DEF = $(ENGINE_BUILD)/$(ENGINE_FINAL_STAGE).def
ENGINE_FINAL_FILES = $(ENGINE_BUILD)/$(ENGINE_FINAL_STAGE).odb $(ENGINE_FINAL_DEF) $(ENGINE_BUILD)/$(ENGINE_FINAL_STAGE).gds $(ENGINE_FINAL_SPEF)
ENGINE_HANDOFF_ENV = $(ENGINE_ENV) FLOW_THREADS=$(HANDOFF_THREADS) VIEW_STAGE=$(ENGINE_FINAL_STAGE) VIEW_DIR=$(ENGINE_HANDOFF)
ENGINE_HANDOFF_VIEWS := $(addprefix $(ENGINE_HANDOFF)/adf_engine,.gds .lef .v $(HANDOFF_CORNERS:%=_%.lib) \
  $(HANDOFF_MODES:%=_%.sdc) $(if $(ENGINE_FINAL_SPEF),.spef))

$(ENGINE_HANDOFF)/views.sum: FORCE
	$(call final_files,$(ENGINE_FINAL_FILES))
	$(call checksum,$(ENGINE_HANDOFF_ENV),$(ENGINE_FINAL_FILES) $(wildcard constraints/adf_engine*.sdc) $(FLOW_LIB) $(addprefix flow/adf_engine/,setup.tcl views.tcl))

$(ENGINE_HANDOFF)/adf_engine.gds: $(ENGINE_HANDOFF)/views.sum
	cp $(ENGINE_BUILD)/$(ENGINE_FINAL_STAGE).gds $@

$(ENGINE_HANDOFF)/adf_engine.spef: $(ENGINE_HANDOFF)/views.sum
	cp $(ENGINE_FINAL_SPEF) $@

$(ENGINE_HANDOFF)/adf_engine.lef: $(ENGINE_HANDOFF)/views.sum
	$(call run_stage,$(ENGINE_HANDOFF_ENV) VIEW=lef $(OPENROAD) flow/adf_engine/views.tcl,$(ENGINE_HANDOFF)/views_lef)

$(ENGINE_HANDOFF)/adf_engine.v: $(ENGINE_HANDOFF)/views.sum
	$(call run_stage,$(ENGINE_HANDOFF_ENV) VIEW=verilog $(OPENROAD) flow/adf_engine/views.tcl,$(ENGINE_HANDOFF)/views_verilog)

$(ENGINE_HANDOFF)/adf_engine_%.lib: $(ENGINE_HANDOFF)/views.sum $(SHARD_HANDOFF)/adf_shard_%.lib
	$(call run_stage,$(ENGINE_HANDOFF_ENV) VIEW=$* SHARD_LIB=$(SHARD_HANDOFF)/adf_shard_$*.lib $(OPENROAD) flow/adf_engine/views.tcl,$(ENGINE_HANDOFF)/views_$*)

$(ENGINE_HANDOFF)/adf_engine_%.sdc: $(ENGINE_HANDOFF)/views.sum $(SHARD_HANDOFF)/adf_shard_SS.lib
	$(call run_stage,$(ENGINE_HANDOFF_ENV) VIEW=sdc SDC=constraints/adf_engine_$*.sdc SHARD_LIB=$(SHARD_HANDOFF)/adf_shard_SS.lib $(OPENROAD) flow/adf_engine/views.tcl,$(ENGINE_HANDOFF)/views_$*)

# Pin orders for the neighbours, from the DEF
$(ENGINE_HANDOFF)/pin_orders.rst: $(ENGINE_HANDOFF)/views.sum flow/adf_engine/pin_orders.py
	python3 flow/adf_engine/pin_orders.py --def $(ENGINE_FINAL_DEF) --out $@

handoff-engine: $(ENGINE_HANDOFF_VIEWS) $(ENGINE_HANDOFF)/pin_orders.rst
	@python3 flow/check_handoff.py --cell adf_engine $^
