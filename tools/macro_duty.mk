MACRO_DUTY_DIR ?= build/macro_duty$(if $(PART),/$(PART))
MACRO_DUTY_THREADS ?= 4
MACRO_DUTY_LOG = $(MACRO_DUTY_DIR)/duty.log

# the workload run is the bench run named *workload*, else the first, with the first
# clock's period put last as sign-off does
MACRO_DUTY_TOP := $(call design_field,["bench"]["top"])
MACRO_DUTY_BENCH := $(call design_field,["bench"]["files"])
MACRO_DUTY_CASES := $(wildcard $(addsuffix /*/*,$(call design_field,["bench"]["data"])))
MACRO_DUTY_PLUSARGS := $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
	runs = design["bench"]["plusargs"]; named = [run for run in runs if "workload" in run]; \
	print((named or runs)[0], "+period_ns=%g" % design["clocks"][0]["period_ns"])')

# The RTL runs with the kit's SRAM models, and tests/macro_duty.sv binds a counter to
# each macro port. The log is kept only when the bench's last line is its pass line and
# the counters have printed.
$(MACRO_DUTY_LOG): $(DESIGN_JSON) $(RTL_FILES) $(MACRO_DUTY_BENCH) $(MACRO_DUTY_CASES) $(MACRO_MODELS) \
		tests/macro_duty.sv tools/macro_duty.mk
	@mkdir -p $(@D)
	rm -f $@
	$(SIM_RUN) --timescale 1ns/1ps +define+FUNCTIONAL --threads $(MACRO_DUTY_THREADS) --build-threads $(MACRO_DUTY_THREADS) \
		--top $(MACRO_DUTY_TOP) $(addprefix -v ,$(MACRO_MODELS)) $(RTL_FILES) $(MACRO_DUTY_BENCH) tests/macro_duty.sv \
		$(MACRO_DUTY_PLUSARGS) > $@.new 2>&1; status=$$?; \
		grep -h -e '^BENCH' -e '^macro duty ' $@.new || tail -n 20 $@.new; \
		test $$status -eq 0 && awk '/^macro duty /{ ports++; next } /^BENCH FAIL/{ failed = 1 } { last = $$0 } \
			END { exit !(ports > 0 && !failed && last == "BENCH PASS") }' $@.new
	mv $@.new $@

.PHONY: macro-duty
macro-duty: $(MACRO_DUTY_LOG)
