PORT_TESTS_DIR ?= build/port_tests
PORT_TESTS_RTL ?=
PORT_TESTS ?= clear_stop history_bound rearm turn_off
PORT_TESTS_CORRELATORS ?= 3 8
PORT_TESTS_PARTS = 512x16 256x32

# a field of a part's design description
port_tests_json = $(if $(filter 512x16,$(1)),design.json,design_$(1).json)
port_tests_field = $(shell python3 -c 'import json; value = json.load(open("$(call port_tests_json,$(1))"))$(2); \
	print(" ".join(value) if isinstance(value, list) else value)')

# PORT_TESTS_RTL names a folder that holds another rtl/, such as a release's sources
port_tests_rtl = $(if $(PORT_TESTS_RTL),$(addprefix $(PORT_TESTS_RTL)/,$(1)),$(1))

PORT_TESTS_TOP := $(call port_tests_field,256x32,["bench"]["top"])
PORT_TESTS_BENCH := $(call port_tests_field,256x32,["bench"]["files"])
PORT_TESTS_FILES_512x16 := $(call port_tests_rtl,$(call port_tests_field,512x16,["files"]))
PORT_TESTS_FILES_256x32 := $(call port_tests_rtl,$(call port_tests_field,256x32,["files"]))

port_tests_logs = $(foreach size,$(PORT_TESTS_CORRELATORS),$(foreach test,$(PORT_TESTS),$(PORT_TESTS_DIR)/$(1)-c$(size)-$(test).log))
PORT_TESTS_LOGS_512x16 = $(call port_tests_logs,512x16)
PORT_TESTS_LOGS_256x32 = $(call port_tests_logs,256x32)

# each part's SRAM models, listed from the kit as for the part's own build
$(PORT_TESTS_DIR)/macros/%/macros.mk: design.json design_256x32.json scripts/list_macros.py
	@mkdir -p $(@D)
	python3 scripts/list_macros.py --out $(@D) --use $(call port_tests_field,$*,["macros"]) > $(@D)/list.txt

# One run of the bench at a size given to its top, for a stem such as
# c8-rearm. The sample clock keeps the bench's rated 7.843 ns, at which the
# wait-state bound of a history read is tightest. A log is kept only when
# the simulator exits 0 and the bench's last line is its pass line.
define port_tests_run
rm -f $@
$(SIM_RUN) --timescale 1ns/1ps +define+FUNCTIONAL +define+PASS_CORRELATORS --threads 1 --build-threads 1 \
	--top $(PORT_TESTS_TOP) -G CORRELATORS=$(patsubst c%,%,$(word 1,$(subst -, ,$*))) \
	$(addprefix -v ,$(shell sed -n 's/^MACRO_MODELS := //p' $< 2> /dev/null)) $(PORT_TESTS_FILES_$(1)) $(PORT_TESTS_BENCH) \
	+test=$(word 2,$(subst -, ,$*)) > $@.new 2>&1; status=$$?; \
	{ grep -h -e '^BENCH' -e '^$(word 2,$(subst -, ,$*)):' $@.new || tail -n 20 $@.new; } | sed 's|^|$(@F): |'; \
	test $$status -eq 0 && awk 'NF { last = $$0 } /^BENCH FAIL/ { failed = 1 } \
		END { exit !(!failed && last == "BENCH PASS") }' $@.new
mv $@.new $@
endef

$(PORT_TESTS_LOGS_512x16): $(PORT_TESTS_DIR)/512x16-%.log: $(PORT_TESTS_DIR)/macros/512x16/macros.mk \
		$(PORT_TESTS_FILES_512x16) $(PORT_TESTS_BENCH) tools/port_tests.mk
	$(call port_tests_run,512x16)

$(PORT_TESTS_LOGS_256x32): $(PORT_TESTS_DIR)/256x32-%.log: $(PORT_TESTS_DIR)/macros/256x32/macros.mk \
		$(PORT_TESTS_FILES_256x32) $(PORT_TESTS_BENCH) tools/port_tests.mk
	$(call port_tests_run,256x32)

.PHONY: port-tests
port-tests: $(PORT_TESTS_LOGS_512x16) $(PORT_TESTS_LOGS_256x32)
