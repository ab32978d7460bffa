ACC_BENCH_DIR ?= build/acc_bench
ACC_BENCH_CASES ?= acc_short_first acc_short_second acc_servo_first acc_servo_second acc_window_change acc_pull_in
ACC_BENCH_FILES = tb/tb_ahb_master.sv tb/tb_record_monitor.sv tests/acc_tb.sv
ACC_BENCH_PERIOD := $(call design_field,["clocks"][0]["period_ns"])
ACC_BENCH_LOGS = $(foreach case,$(ACC_BENCH_CASES),$(ACC_BENCH_DIR)/$(case).log)
ACC_BENCH_DATA := $(wildcard tests/cases/acc_*/*.hex)

# accumulator bench on the RTL, one log for each case folder of tests/cases; a log is
# kept only when the simulator exits 0 and the bench's last line is its pass line
$(ACC_BENCH_DIR)/%.log: $(DESIGN_JSON) $(RTL_FILES) $(ACC_BENCH_FILES) $(MACRO_MODELS) $(ACC_BENCH_DATA) \
		tools/acc_bench.mk
	@mkdir -p $(@D)
	rm -f $@
	test -f tests/cases/$*/meta.hex
	$(SIM_RUN) --timescale 1ns/1ps +define+FUNCTIONAL --threads 1 --build-threads 4 \
		--top acc_tb $(addprefix -v ,$(MACRO_MODELS)) $(RTL_FILES) $(ACC_BENCH_FILES) \
		+case=$* +period_ns=$(ACC_BENCH_PERIOD) > $@.new 2>&1; status=$$?; \
		grep -h -e '^BENCH' -e 'WIN_LEN' $@.new || tail -n 20 $@.new; \
		test $$status -eq 0 && awk 'NF { last = $$0 } /^BENCH FAIL/ { failed = 1 } \
			END { exit !(!failed && last == "BENCH PASS") }' $@.new
	mv $@.new $@

.PHONY: acc-bench
acc-bench: $(ACC_BENCH_LOGS)
