SYNC_JITTER_DIR ?= build/sync_jitter
SYNC_JITTER_PERCENT ?= 50
SYNC_JITTER_SEEDS ?= 1 2 3 4 5 6 7 8
SYNC_JITTER_TESTS ?= crossings-fabric crossings-sample resets bus
SYNC_JITTER_PASSED = $(SYNC_JITTER_DIR)/passed

# bench of design.json, with the synchronizers and the reset synchronizer replaced by their models
SYNC_JITTER_TOP := $(call design_field,["bench"]["top"])
SYNC_JITTER_BENCH := $(call design_field,["bench"]["files"])
SYNC_JITTER_CASES := $(wildcard $(addsuffix /*/*,$(call design_field,["bench"]["data"])))
# by file name, so that a copy of the RTL elsewhere (a revision's) gets the models too
SYNC_JITTER_RTL ?= $(patsubst %/svo_reset_sync.sv,tests/svo_reset_sync_jitter.sv,$(patsubst %/svo_sync.sv,tests/svo_sync_jitter.sv,$(RTL_FILES)))
# one reset synchronizer and two reset copies, each printing its own line of releases
SYNC_JITTER_RELEASES = 3
SYNC_JITTER_LOGS = $(foreach test,$(SYNC_JITTER_TESTS),$(foreach seed,$(SYNC_JITTER_SEEDS),$(SYNC_JITTER_DIR)/$(test).$(seed).log))

# rewritten only when the percentage or a file list changes, so that such a change reruns every log
$(SYNC_JITTER_DIR)/settings.txt: tools-force
	@mkdir -p $(@D)
	@echo '$(SYNC_JITTER_PERCENT) $(SYNC_JITTER_RTL) $(SYNC_JITTER_BENCH)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one log for each test and seed, named TEST.SEED.log, where a test named
# crossings-fabric runs +test=crossings +sweep=fabric; the seed is given both
# to the bench and to the simulator, whose draws drive the jitter model
$(SYNC_JITTER_DIR)/%.log: $(SYNC_JITTER_DIR)/settings.txt $(SYNC_JITTER_RTL) $(SYNC_JITTER_BENCH) $(SYNC_JITTER_CASES) \
		$(MACRO_MODELS) tools/sync_jitter.mk
	$(SIM_RUN) --timescale 1ns/1ps +define+FUNCTIONAL --threads 1 --build-threads 1 --seed $(subst .,,$(suffix $*)) \
		--top $(SYNC_JITTER_TOP) $(addprefix -v ,$(MACRO_MODELS)) $(SYNC_JITTER_RTL) $(SYNC_JITTER_BENCH) \
		+test=$(firstword $(subst -, ,$(basename $*))) $(addprefix +sweep=,$(word 2,$(subst -, ,$(basename $*)))) \
		+seed=$(subst .,,$(suffix $*)) +sync_jitter=$(SYNC_JITTER_PERCENT) > $@.new 2>&1; \
		echo "simulator exit $$?" >> $@.new
	mv $@.new $@

# A run passes on a zero exit and the bench's pass line. A run in which no
# data change came late, or without a line from each release model, also
# fails, because a model was then not in the build. Releases are too few in
# some runs to draw both ways, so early and late ones are required over the
# whole set.
$(SYNC_JITTER_PASSED): $(SYNC_JITTER_LOGS)
	rm -f $@
	@status=0; early=0; late=0; \
	for log in $^; do \
		result=$$(grep -h -m 1 -e '^BENCH PASS' -e '^BENCH FAIL' $$log || echo 'no pass line'); \
		changes=$$(awk '/^sync jitter / { late += $$4; changes += $$6 } END { print late + 0, "of", changes + 0 }' $$log); \
		set -- $$(awk '/^release jitter / { lines++; early += $$4; nominal += $$6; late += $$8 } \
			END { print lines + 0, early + 0, nominal + 0, late + 0 }' $$log); \
		early=$$((early + $$2)); late=$$((late + $$4)); \
		printf '%-24s %-20s %-52s %s\n' "$$(basename $$log .log)" "$$changes late" \
			"releases $$2 early, $$3 nominal, $$4 late, $$1 of $(SYNC_JITTER_RELEASES) models" "$$result"; \
		grep -q '^simulator exit 0$$' $$log && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log || status=1; \
		test $(SYNC_JITTER_PERCENT) -eq 0 || grep -q '^sync jitter .*: [1-9][0-9]* of' $$log || status=1; \
		test $(SYNC_JITTER_PERCENT) -eq 0 || test $$1 -eq $(SYNC_JITTER_RELEASES) || status=1; \
	done > $(@D)/summary.txt; \
	echo "releases moved in all runs: $$early early, $$late late" >> $(@D)/summary.txt; \
	cat $(@D)/summary.txt; \
	test $(SYNC_JITTER_PERCENT) -eq 0 || test $$early -gt 0 -a $$late -gt 0 || status=1; \
	test $$status -eq 0
	echo "$(SYNC_JITTER_PERCENT)% on $(SYNC_JITTER_SEEDS)" > $@
