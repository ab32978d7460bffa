GATE_CHECKS_DIR ?= build/gate_checks/$(PART)
GATE_CHECKS_THREADS ?= 1
GATE_CHECKS_RUNS ?= workload window acquire gaps resets crossings-fabric
GATE_CHECKS_GROUPS = peak config tracker trellis frame_acc
GATE_CHECKS_PASSED = $(GATE_CHECKS_DIR)/passed
GATE_CHECKS_CLOSED = $(GATE_CHECKS_DIR)/closed/passed

# the design's bench with tests/gate_checks.sv bound into the gated modules
GATE_CHECKS_TOP := $(call design_field,["bench"]["top"])
GATE_CHECKS_BENCH := $(call design_field,["bench"]["files"])
GATE_CHECKS_CASES := $(wildcard $(addsuffix /*/*,$(call design_field,["bench"]["data"])))
GATE_CHECKS_PERIOD := $(call design_field,["clocks"][0]["period_ns"])
GATE_CHECKS_WORKLOAD := $(shell python3 -c 'import json; runs = json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]; \
	print(([run for run in runs if "+test=workload" in run.split()] or ["+test=workload"])[0])')
GATE_CHECKS_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(GATE_CHECKS_BENCH) $(GATE_CHECKS_CASES) $(MACRO_MODELS) \
	tests/gate_checks.sv tools/gate_checks.mk

# a run named TEST-SWEEP runs +test=TEST +sweep=SWEEP, and workload takes the
# design's own workload plusargs; the first clock's period goes last, as in sign-off
gate_checks_plusargs = $(if $(filter workload,$(1)),$(GATE_CHECKS_WORKLOAD),+test=$(firstword $(subst -, ,$(1))) \
	$(addprefix +sweep=,$(word 2,$(subst -, ,$(1))))) +period_ns=$(GATE_CHECKS_PERIOD)

gate_checks_sim = $(SIM_RUN) --timescale 1ns/1ps +define+FUNCTIONAL --threads $(GATE_CHECKS_THREADS) \
	--build-threads $(GATE_CHECKS_THREADS) --top $(GATE_CHECKS_TOP) $(addprefix -v ,$(MACRO_MODELS)) $(RTL_FILES) \
	$(GATE_CHECKS_BENCH) tests/gate_checks.sv

GATE_CHECKS_LOGS = $(foreach run,$(GATE_CHECKS_RUNS),$(GATE_CHECKS_DIR)/$(run).log)
GATE_CHECKS_CLOSED_LOGS = $(foreach group,$(GATE_CHECKS_GROUPS),$(GATE_CHECKS_DIR)/closed/$(group).log)

$(GATE_CHECKS_LOGS): $(GATE_CHECKS_DIR)/%.log: $(GATE_CHECKS_INPUTS)
	@mkdir -p $(@D)
	$(gate_checks_sim) $(call gate_checks_plusargs,$*) > $@.new 2>&1; echo "simulator exit $$?" >> $@.new
	mv $@.new $@

# a run passes on a zero exit, the bench's pass line as its last line, no
# error line, and a first comparison reported by every group, which shows that
# each checker was bound and saw traffic
$(GATE_CHECKS_PASSED): $(GATE_CHECKS_LOGS)
	rm -f $@
	@status=0; \
	for log in $^; do \
		result=$$(sed '$$d' $$log | tail -n 1); \
		errors=$$(grep -c -e '^ERROR' -e '^%Error' -e 'Assertion failed' -e '^BENCH FAIL' $$log); \
		groups=$$(sed -n 's/^gate check \([a-z_]*\): first .*/\1/p' $$log | sort -u | wc -l); \
		printf '%-20s %-14s %-12s %s\n' "$$(basename $$log .log)" "$$(tail -n 1 $$log | sed 's/^simulator //')" \
			"errors $$errors" "groups $$groups of 5, $$result"; \
		grep -q '^simulator exit 0$$' $$log && test "$$result" = "BENCH PASS" && test $$errors -eq 0 \
			&& test $$groups -eq 5 || status=1; \
	done > $(@D)/summary.txt; \
	grep -h '^ERROR' $^ | head -n 10 >> $(@D)/summary.txt; \
	cat $(@D)/summary.txt; \
	test $$status -eq 0
	echo "$(GATE_CHECKS_RUNS)" > $@

# each group once with one of its registers forced to hold from 60 us on; the
# config group needs messages after that time, which the resets run sends
$(GATE_CHECKS_CLOSED_LOGS): $(GATE_CHECKS_DIR)/closed/%.log: $(GATE_CHECKS_INPUTS)
	@mkdir -p $(@D)
	$(gate_checks_sim) $(call gate_checks_plusargs,$(if $(filter config,$*),resets,workload)) +close_gate=$* \
		> $@.new 2>&1; echo "simulator exit $$?" >> $@.new
	mv $@.new $@

# passes when every closed gate is caught by its own group's check
$(GATE_CHECKS_CLOSED): $(GATE_CHECKS_CLOSED_LOGS)
	rm -f $@
	@status=0; \
	for group in $(GATE_CHECKS_GROUPS); do \
		log=$(@D)/$$group.log; \
		closed=$$(grep -c "^gate $$group closed at" $$log); \
		message=$$(grep -m 1 "^ERROR: .*gate check $$group:" $$log || echo 'no message from the group'); \
		printf '%-10s %-20s closed %s, %s\n' $$group "$$(tail -n 1 $$log | sed 's/^simulator //')" $$closed "$$message"; \
		test $$closed -gt 0 && ! grep -q '^simulator exit 0$$' $$log && grep -q "^ERROR: .*gate check $$group:" $$log || status=1; \
	done > $(@D)/summary.txt; \
	cat $(@D)/summary.txt; \
	test $$status -eq 0
	echo "$(GATE_CHECKS_GROUPS)" > $@

.PHONY: gate-checks gate-checks-closed
gate-checks: $(GATE_CHECKS_PASSED)
gate-checks-closed: $(GATE_CHECKS_CLOSED)
