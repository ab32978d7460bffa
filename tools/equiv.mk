EQUIV_DIR ?= build/equiv
EQUIV_NETLIST ?= $(PNR_DIR)/final.v
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
EQUIV_MEMORY_GB ?= 8
EQUIV_PASSED = $(EQUIV_DIR)/passed
# instance and RTL register name of flip-flops that a revision built from spares
EQUIV_RENAME ?=

# scan is held off, and scan_out, which the RTL ties low and layout joins to
# the chains, is left out of both designs
EQUIV_HOLD = scan_en=0 scan_mode=0
EQUIV_REMOVED_PORTS = scan_out
EQUIV_LIBS = $(STDCELL_LIB_SLOW) $(MACRO_LIBS_SLOW)

$(EQUIV_DIR)/ref/ref.v: $(DESIGN_JSON) $(RTL_FILES) $(EQUIV_LIBS) tools/equiv.mk
	@mkdir -p $(@D)
	rm -f $@
	$(SYNTH) ref --top $(DESIGN_TOP) $(if $(CORRELATORS),-G CORRELATORS=$(CORRELATORS)) $(addprefix --lib ,$(EQUIV_LIBS)) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(@D)/findings.txt -o $@ $(RTL_FILES) \
		> $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; exit 1; }
	test -s $@

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with the reference and netlist one level down
$(EQUIV_PASSED): $(EQUIV_DIR)/ref/ref.v $(EQUIV_NETLIST) $(SYNTH_NETLIST) tools/equiv_job.py tools/equiv.mk $(EQUIV_RENAME)
	rm -f $@ $(EQUIV_DIR)/report.json
	python3 tools/equiv_job.py --design $(DESIGN_JSON) --reference $(EQUIV_DIR)/ref/ref.v --netlist $(EQUIV_NETLIST) \
		--out $(EQUIV_DIR) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
		$(addprefix --hold ,$(EQUIV_HOLD)) --wall $(EQUIV_WALL_S) --memory $(EQUIV_MEMORY_GB) --threads $(EQUIV_THREADS) \
		$(if $(SYNTH_STAGES),--hints $(SYNTH_STAGES)) $(if $(EQUIV_RENAME),--rename $(EQUIV_RENAME))
	cd "$$(realpath $(EQUIV_DIR))" && { $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
	grep -h 'Verdict:' $(EQUIV_DIR)/eqcheck.out || tail -n 5 $(EQUIV_DIR)/eqcheck.out
	test "$$(cat $(EQUIV_DIR)/exit_code)" = 0
	echo "$(EQUIV_NETLIST)" > $@
