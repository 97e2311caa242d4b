# Figures of the final databases that sign-off does not measure, and flat timing across both levels

METRICS_BUILD ?= $(BUILD)/metrics
SHARD_FINAL ?= $(SHARD_BUILD)/$(SHARD_FINAL_STAGE)
ENGINE_FINAL ?= $(ENGINE_BUILD)/$(ENGINE_FINAL_STAGE)
METRICS_ENV := FLOW_THREADS=2 QT_QPA_PLATFORM=offscreen
STA ?= sta -no_init -exit
METRICS_CORNERS := slow fast
METRICS_MODES := func shift

.PHONY: metrics flat-timing bus-plan

# Each script runs in a session of its own and writes its table to NAME.txt.
# Every one runs before the target fails on a miss or a script that could not
# run. Flat timing runs in sta, the others in OpenROAD.
define metrics_runner
failed=(); \
run() { \
  local name=$$1 script=$$2; shift 2; \
  local tool="$(OPENROAD)"; [ $$script = flat_timing ] && tool="$(STA)"; \
  local table=$(METRICS_BUILD)/$$name.txt log=$(METRICS_BUILD)/$$name.log; \
  mkdir -p $$(dirname $$log); rm -f $$table; \
  echo "== $$name"; \
  env $(METRICS_ENV) OUT_FILE=$$table "$$@" $$tool flow/metrics/$$script.tcl > $$log 2>&1 || failed+=($$name); \
  if [ -f $$table ]; then cat $$table; else tail -20 $$log; fi; \
}; \
report() { \
  if [ $${#failed[@]} -gt 0 ]; then echo "metrics: failed $${failed[*]}"; exit 1; fi; \
  echo "metrics: all pass"; \
}
endef

define flat_runs
for mode in $(METRICS_MODES); do \
  for corner in $(METRICS_CORNERS); do \
    run flat/flat_timing_$${mode}_$$corner flat_timing MODE=$$mode CORNER=$$corner \
      SDC=constraints/adf_engine_$$mode.sdc \
      ENGINE_NETLIST=$(ENGINE_FINAL).v ENGINE_SPEF=$(ENGINE_FINAL).spef \
      SHARD_NETLIST=$(SHARD_FINAL).v SHARD_SPEF=$(SHARD_FINAL).spef; \
  done; \
done
endef

# Clock skew is judged in the functional mode, whose period gives the tighter
# bar, and flat timing in both modes.
metrics:
	@$(metrics_runner); \
	run adf_shard/utilization utilization DATABASE=$(SHARD_FINAL).odb; \
	run adf_shard/slvt_share slvt_share DATABASE=$(SHARD_FINAL).odb; \
	run adf_engine/slvt_share slvt_share DATABASE=$(ENGINE_FINAL).odb; \
	for corner in $(METRICS_CORNERS); do \
	  view=$$([ $$corner = slow ] && echo SS || echo FF); \
	  run adf_shard/clock_skew_$$corner clock_skew LEVEL=adf_shard CORNER=$$corner \
	    DATABASE=$(SHARD_FINAL).odb SPEF=$(SHARD_FINAL).spef SDC=constraints/adf_shard_func.sdc; \
	  run adf_engine/clock_skew_$$corner clock_skew LEVEL=adf_engine CORNER=$$corner \
	    DATABASE=$(ENGINE_FINAL).odb SPEF=$(ENGINE_FINAL).spef SDC=constraints/adf_engine_func.sdc \
	    SHARD_LIB=$(SHARD_BUILD)/adf_shard_$$view.lib; \
	done; \
	run adf_engine/channels channels DATABASE=$(ENGINE_FINAL).odb; \
	$(flat_runs); \
	report

flat-timing:
	@$(metrics_runner); \
	$(flat_runs); \
	report

# The bus plan reads the functional flat timing tables that metrics or
# flat-timing left, so it runs after one of them.
bus-plan:
	@$(metrics_runner); \
	run adf_engine/bus_plan bus_plan DATABASE=$(ENGINE_FINAL).odb FLAT_DIR=$(METRICS_BUILD)/flat; \
	report
