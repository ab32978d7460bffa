XCHECK_DIR ?= build/xcheck
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_THREADS ?= 4
XCHECK_PASSED = $(XCHECK_DIR)/passed
CELL_MODELS ?= $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# four-state run from power-up; the specify blocks hold zero delays only, and
# FUNCTIONAL selects the SRAM models without their timing shell
$(XCHECK_PASSED): $(XCHECK_NETLIST) tests/xcheck_tb.sv $(CELL_MODELS) $(MACRO_MODELS) tools/xcheck.mk
	@mkdir -p $(@D)
	rm -f $@
	$(SIM_RUN) --timescale 1ns/1ps -nospecify +define+FUNCTIONAL --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) \
		--top xcheck_tb $(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS)) $(XCHECK_NETLIST) tests/xcheck_tb.sv \
		> $(@D)/sim.log 2>&1; status=$$?; grep -h -e '^xcheck:' -e 'XCHECK' $(@D)/sim.log || tail -n 20 $(@D)/sim.log; \
		test $$status -eq 0 && grep -q '^XCHECK PASS' $(@D)/sim.log
	echo "$(XCHECK_NETLIST)" > $@
