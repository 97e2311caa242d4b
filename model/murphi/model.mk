# Murphi models of the count protocol and the sequencer's lanes (make model)

model_default_goal := $(.DEFAULT_GOAL)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 900

# Runs: model file, constants changed from the file's values, and the
# expected result. A run of a faulty variant passes when the named
# property fails. Such runs use one thread, so the trace is the shortest.
MODEL_RUNS :=

# The expiry of reservations only adds reservations, which only refuse. The
# runs at limit 1 and the held list runs at limit 2 leave it out, since it
# takes them past five minutes.
COUNT_REUSE := EXPIRY=false

MODEL_RUNS += count-reuse
count-reuse.model := count
count-reuse.set := $(COUNT_REUSE)
count-reuse.expect :=

MODEL_RUNS += count-wrap
count-wrap.model := count
count-wrap.set := $(COUNT_REUSE) FAULT_WRAP=true
count-wrap.expect := filter word of a removed mapping matches the new mapping

MODEL_RUNS += count-early-release
count-early-release.model := count
count-early-release.set := $(COUNT_REUSE) FAULT_EARLY_RELEASE=true
count-early-release.expect := count never exceeds the limit

MODEL_RUNS += count-revive
count-revive.model := count
count-revive.set := $(COUNT_REUSE) FAULT_REVIVE=true
count-revive.expect := count balances the current filter words

# Held list faults that broke the rule under which a known-held descriptor
# inserted: with known-held descriptors only comparing, each is safe
MODEL_RUNS += count-held-keep
count-held-keep.model := count
count-held-keep.set := $(COUNT_REUSE) FAULT_HELD_KEEP=true
count-held-keep.expect :=

MODEL_RUNS += count-held-any-generation
count-held-any-generation.model := count
count-held-any-generation.set := $(COUNT_REUSE) FAULT_HELD_ANY_GENERATION=true
count-held-any-generation.expect :=

MODEL_RUNS += count-notice-overtakes
count-notice-overtakes.model := count
count-notice-overtakes.set := $(COUNT_REUSE) FAULT_NOTICE_OVERTAKES=true
count-notice-overtakes.expect :=

COUNT_LIMIT := LIMIT=2 WAYS=3 REMOTES=3 NOTICE_DEPTH=3 REMOVALS=false

MODEL_RUNS += count-pending-all
count-pending-all.model := count
count-pending-all.set := $(COUNT_LIMIT) FAULT_PENDING_ALL=true
count-pending-all.expect := a new remote under the limit is allowed beside known-held inserts

# Limit 2: the design, any mark in place of the held list, and the rule
# under which a known-held descriptor inserts and pends for nobody, which
# takes the count field past the limit and keeps the words within it
MODEL_RUNS += count-limit count-any-mark count-held-inserts count-held-inserts-room
count-limit.model := count
count-limit.set := $(COUNT_LIMIT)
count-limit.expect :=
count-any-mark.model := count
count-any-mark.set := $(COUNT_LIMIT) EXPIRY=false ANY_MARK=true
count-any-mark.expect :=
count-held-inserts.model := count
count-held-inserts.set := $(COUNT_LIMIT) FAULT_HELD_INSERTS=true
count-held-inserts.expect := count passes the remote limit
count-held-inserts-room.model := count
count-held-inserts-room.set := $(COUNT_LIMIT) EXPIRY=false FAULT_HELD_INSERTS=true COUNT_ROOM=1
count-held-inserts-room.expect :=

# A reserved remote that counts every other reservation of its class, newer
# ones too: two reservations at the limit less one refuse each other
MODEL_RUNS += count-reserve-all
count-reserve-all.model := count
count-reserve-all.set := $(COUNT_LIMIT) FAULT_RESERVE_ALL=true
count-reserve-all.expect := a reserved remote is allowed beside inserts that counted its reservation

# The protocol runs keep to index 0 and leave parity errors out; the grant
# runs add the second index, X's -1s and parity errors on a saturated shard.
MAPPING_PROTOCOL := INDICES=1 ERROR_CHOICES=1 NEIGHBOURS=false

# Most runs leave the lane 1 -1 out: with it mapping-notices-0 passed 12
# million states in five minutes. mapping-fields-0 checks it with
# descriptors and -1s, 2 reserved of 6, and mapping-second-field on a
# saturated shard.
MAPPING_ONE_FIELD := SECOND_FIELD=false

MODEL_RUNS += mapping-notices-0 mapping-notices-1
mapping-notices-0.model := mapping_lane
mapping-notices-0.set := POSITION=0 TABLE_WRITES=false EVENTUALLY_EMPTY=false $(MAPPING_PROTOCOL) $(MAPPING_ONE_FIELD)
mapping-notices-0.expect :=
mapping-notices-1.model := mapping_lane
mapping-notices-1.set := POSITION=1 TABLE_WRITES=false EVENTUALLY_EMPTY=false $(MAPPING_PROTOCOL) $(MAPPING_ONE_FIELD)
mapping-notices-1.expect :=

MODEL_RUNS += mapping-fields-0
mapping-fields-0.model := mapping_lane
mapping-fields-0.set := POSITION=0 RESERVED_LIMIT=2 QUEUE_DEPTH=6 TABLE_WRITES=false EVENTUALLY_EMPTY=false $(MAPPING_PROTOCOL)
mapping-fields-0.expect :=

MODEL_RUNS += mapping-tables-0 mapping-tables-1
mapping-tables-0.model := mapping_lane
mapping-tables-0.set := POSITION=0 NOTICES=false EVENTUALLY_EMPTY=false $(MAPPING_PROTOCOL)
mapping-tables-0.expect :=
mapping-tables-1.model := mapping_lane
mapping-tables-1.set := POSITION=1 NOTICES=false EVENTUALLY_EMPTY=false $(MAPPING_PROTOCOL)
mapping-tables-1.expect :=

MODEL_RUNS += mapping-saturated-0 mapping-saturated-1
mapping-saturated-0.model := mapping_lane
mapping-saturated-0.set := POSITION=0 SATURATE=true $(MAPPING_PROTOCOL) $(MAPPING_ONE_FIELD)
mapping-saturated-0.expect :=
mapping-saturated-1.model := mapping_lane
mapping-saturated-1.set := POSITION=1 SATURATE=true $(MAPPING_PROTOCOL) $(MAPPING_ONE_FIELD)
mapping-saturated-1.expect :=

MODEL_RUNS += mapping-grants-errors-0 mapping-grants-errors-1
mapping-grants-errors-0.model := mapping_lane
mapping-grants-errors-0.set := POSITION=0 SATURATE=true TABLE_WRITES=false NOTICES=false NEIGHBOURS=false EVENTUALLY_EMPTY=false
mapping-grants-errors-0.expect :=
mapping-grants-errors-1.model := mapping_lane
mapping-grants-errors-1.set := POSITION=1 SATURATE=true TABLE_WRITES=false NOTICES=false NEIGHBOURS=false EVENTUALLY_EMPTY=false
mapping-grants-errors-1.expect :=

MODEL_RUNS += mapping-grants-neighbours-0 mapping-grants-neighbours-1
mapping-grants-neighbours-0.model := mapping_lane
mapping-grants-neighbours-0.set := POSITION=0 SATURATE=true TABLE_WRITES=false ERROR_CHOICES=1 EVENTUALLY_EMPTY=false $(MAPPING_ONE_FIELD)
mapping-grants-neighbours-0.expect :=
mapping-grants-neighbours-1.model := mapping_lane
mapping-grants-neighbours-1.set := POSITION=1 SATURATE=true TABLE_WRITES=false ERROR_CHOICES=1 EVENTUALLY_EMPTY=false $(MAPPING_ONE_FIELD)
mapping-grants-neighbours-1.expect :=

# The lane 1 -1 on a saturated shard, as mapping-grants-neighbours-0. The
# younger of two heads for one bank waits for two drains, which can pass
# 16 frames, so the waits are bounded at 24.
MODEL_RUNS += mapping-second-field
mapping-second-field.model := mapping_lane
mapping-second-field.set := POSITION=0 SATURATE=true TABLE_WRITES=false ERROR_CHOICES=1 EVENTUALLY_EMPTY=false WAIT_BOUND=24
mapping-second-field.expect :=

# Write queues at the interface's size, 12 reserved of 16, where it fits
MODEL_RUNS += mapping-notices-16 mapping-saturated-16
mapping-notices-16.model := mapping_lane
mapping-notices-16.set := RESERVED_LIMIT=12 QUEUE_DEPTH=16 TABLE_WRITES=false EVENTUALLY_EMPTY=false $(MAPPING_PROTOCOL) $(MAPPING_ONE_FIELD)
mapping-notices-16.expect :=
mapping-saturated-16.model := mapping_lane
mapping-saturated-16.set := RESERVED_LIMIT=12 QUEUE_DEPTH=16 SATURATE=true EVENTUALLY_EMPTY=false TABLE_WRITES=false $(MAPPING_PROTOCOL) $(MAPPING_ONE_FIELD)
mapping-saturated-16.expect :=

MODEL_RUNS += mapping-no-starve-hold
mapping-no-starve-hold.model := mapping_lane
mapping-no-starve-hold.set := SATURATE=true TABLE_WRITES=false FAULT_NO_STARVE_HOLD=true INDICES=1 ERROR_CHOICES=1 $(MAPPING_ONE_FIELD)
mapping-no-starve-hold.expect := a queue holding a reserved write drains one within a bounded time

MODEL_RUNS += mapping-first-come
mapping-first-come.model := mapping_lane
mapping-first-come.set := SATURATE=true FAULT_FIRST_COME=true $(MAPPING_PROTOCOL) $(MAPPING_ONE_FIELD)
mapping-first-come.expect := a table write waits a bounded time

MODEL_RUNS += mapping-double-read
mapping-double-read.model := mapping_lane
mapping-double-read.set := TABLE_WRITES=false EVENTUALLY_EMPTY=false FAULT_DOUBLE_READ=true $(MAPPING_PROTOCOL) $(MAPPING_ONE_FIELD)
mapping-double-read.expect := count change formed twice

MODEL_RUNS += mapping-stale-arm
mapping-stale-arm.model := mapping_lane
mapping-stale-arm.set := SATURATE=true TABLE_WRITES=false NOTICES=false NEIGHBOURS=false EVENTUALLY_EMPTY=false FAULT_STALE_ARM=true
mapping-stale-arm.expect := write lands elsewhere than its queue entry

# Both count fields of a cycle at the modelled bank, which registers one
MODEL_RUNS += mapping-shared-bank
mapping-shared-bank.model := mapping_lane
mapping-shared-bank.set := SATURATE=true TABLE_WRITES=false EVENTUALLY_EMPTY=false FAULT_SHARED_BANK=true $(MAPPING_PROTOCOL)
mapping-shared-bank.expect := mirror counts every reserved write until its drain is reported

# Flows in alternate frames, every lookup at the shard, no starvation hold:
# with parity errors and -1s of M and X, and without the far grant
MAPPING_ALTERNATE := SATURATE=true ALTERNATE=true FAULT_NO_STARVE_HOLD=true TABLE_WRITES=false EVENTUALLY_EMPTY=false

MODEL_RUNS += mapping-far-grant-0 mapping-far-grant-1
mapping-far-grant-0.model := mapping_lane
mapping-far-grant-0.set := POSITION=0 $(MAPPING_ALTERNATE) $(MAPPING_ONE_FIELD)
mapping-far-grant-0.expect :=
mapping-far-grant-1.model := mapping_lane
mapping-far-grant-1.set := POSITION=1 $(MAPPING_ALTERNATE) $(MAPPING_ONE_FIELD)
mapping-far-grant-1.expect :=

MODEL_RUNS += mapping-no-far-grant
mapping-no-far-grant.model := mapping_lane
mapping-no-far-grant.set := POSITION=0 $(MAPPING_ALTERNATE) ERROR_CHOICES=1 FAR_GRANT=false $(MAPPING_ONE_FIELD)
mapping-no-far-grant.expect := a queue holding a reserved write drains one within a bounded time

FILTER_PROTOCOL := INDICES=1 WAYS_USED=1

MODEL_RUNS += filter-0 filter-1
filter-0.model := filter_lane
filter-0.set := POSITION=0 $(FILTER_PROTOCOL)
filter-0.expect :=
filter-1.model := filter_lane
filter-1.set := POSITION=1 $(FILTER_PROTOCOL)
filter-1.expect :=

MODEL_RUNS += filter-saturated-0 filter-saturated-1
filter-saturated-0.model := filter_lane
filter-saturated-0.set := POSITION=0 SATURATE=true $(FILTER_PROTOCOL)
filter-saturated-0.expect :=
filter-saturated-1.model := filter_lane
filter-saturated-1.set := POSITION=1 SATURATE=true $(FILTER_PROTOCOL)
filter-saturated-1.expect :=

# Grants: both indices and both ways, on a queue of 3 with 2 reserved and
# own writes below 1 queued, the size that fits
FILTER_GRANTS := QUEUE_DEPTH=3 RESERVED_LIMIT=2 OWN_BELOW=1

MODEL_RUNS += filter-grants
filter-grants.model := filter_lane
filter-grants.set := POSITION=0 SATURATE=true $(FILTER_GRANTS)
filter-grants.expect :=

MODEL_RUNS += filter-16 filter-saturated-16-0 filter-saturated-16-1
filter-16.model := filter_lane
filter-16.set := RESERVED_LIMIT=12 QUEUE_DEPTH=16 $(FILTER_PROTOCOL)
filter-16.expect :=
filter-saturated-16-0.model := filter_lane
filter-saturated-16-0.set := RESERVED_LIMIT=12 QUEUE_DEPTH=16 SATURATE=true $(FILTER_PROTOCOL)
filter-saturated-16-0.expect :=
filter-saturated-16-1.model := filter_lane
filter-saturated-16-1.set := RESERVED_LIMIT=12 QUEUE_DEPTH=16 POSITION=1 SATURATE=true $(FILTER_PROTOCOL)
filter-saturated-16-1.expect :=

MODEL_RUNS += filter-sweep-hold-only
filter-sweep-hold-only.model := filter_lane
filter-sweep-hold-only.set := SATURATE=true FAULT_SWEEP_HOLD_ONLY=true $(FILTER_PROTOCOL)
filter-sweep-hold-only.expect := a bank with a reserved write queued drains it or gets an idle cycle within a bounded time

MODEL_RUNS += filter-late-sweep
filter-late-sweep.model := filter_lane
filter-late-sweep.set := FAULT_LATE_SWEEP=true INDICES=1 $(FILTER_GRANTS)
filter-late-sweep.expect := write drains an empty queue

# Repeats under one flow, with no intake hold: at the protocol's size at
# both positions, with writes in either way, and 12 reserved of 16
FILTER_REPEATS := SATURATE=true REPEATS=true HOLD=false INDICES=1

MODEL_RUNS += filter-repeats-0 filter-repeats-1 filter-repeats-ways filter-repeats-16
filter-repeats-0.model := filter_lane
filter-repeats-0.set := POSITION=0 $(FILTER_REPEATS) WAYS_USED=1
filter-repeats-0.expect :=
filter-repeats-1.model := filter_lane
filter-repeats-1.set := POSITION=1 $(FILTER_REPEATS) WAYS_USED=1
filter-repeats-1.expect :=
filter-repeats-ways.model := filter_lane
filter-repeats-ways.set := POSITION=0 $(FILTER_REPEATS) WAYS_USED=2
filter-repeats-ways.expect :=
filter-repeats-16.model := filter_lane
filter-repeats-16.set := RESERVED_LIMIT=12 QUEUE_DEPTH=16 POSITION=0 $(FILTER_REPEATS) WAYS_USED=1
filter-repeats-16.expect :=

MODEL_RUNS += filter-no-repeats
filter-no-repeats.model := filter_lane
filter-no-repeats.set := SATURATE=true HOLD=false $(FILTER_PROTOCOL)
filter-no-repeats.expect := a bank with a reserved write queued drains it or gets an idle cycle within a bounded time

# A step that evicts a stale word with its write-back queued and leaves
# that write in place
MODEL_RUNS += filter-no-void
filter-no-void.model := filter_lane
filter-no-void.set := SATURATE=true FAULT_NO_VOID=true $(FILTER_PROTOCOL)
filter-no-void.expect := a voided write never revives an evicted word

# One run: set the constants, generate and compile the verifier, check the result
# A constant that sed did not find fails the run, so a renamed constant
# cannot silently leave the default in place.
define model_run
.PHONY: model-$(1)
model-$(1): $(MODEL_SOURCE)/$($(1).model).m
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_SOURCE)/$($(1).model).m $(MODEL_BUILD)/$(1).m
	@for setting in $($(1).set); do \
	  name=$$$${setting%%=*}; \
	  value=$$$${setting#*=}; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$$$name: $$$$value;" $(MODEL_BUILD)/$(1).m \
	    || { echo "model $(1): no constant $$$$name"; exit 1; }; \
	done
	@rumur --quiet --pack-state off \
	  --threads $(if $($(1).expect),1,$(MODEL_THREADS)) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): FAIL, past $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if [ -z "$($(1).expect)" ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	    grep -E "failed|Assertion|deadlock|error" $(MODEL_BUILD)/$(1).log | head -5; \
	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	  echo "model $(1): pass, $$$$states in $$$${seconds} s"; \
	else \
	  if [ $$$$status -ne 1 ] || ! grep -qF "$($(1).expect)" $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): FAIL, expected counterexample not found"; exit 1; \
	  fi; \
	  echo "model $(1): counterexample as expected, $$$$states in $$$${seconds} s"; \
	fi
endef

# Runs are chained so that make -j never runs two verifiers at once
$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))
model_previous :=
$(foreach run,$(MODEL_RUNS),$(if $(model_previous),$(eval model-$(run): model-$(model_previous)))$(eval model_previous := $(run)))

.PHONY: model
model: $(addprefix model-,$(MODEL_RUNS))

# The including Makefile keeps its own default goal
.DEFAULT_GOAL := $(model_default_goal)
