SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

PNR_RUN = $(PNR) -exit
SIM_RUN = $(SIM) sim
SIM_VERILATE = $(SIM) verilate
EQUIV_RUN = $(EQUIV) --config

CORRELATORS ?=
SYNTH_THREADS ?= 8
SYNTH_DIR ?= build/synth
# the stages of synthesis carry the hints that equivalence needs to pair clock gates
SYNTH_STAGES ?= $(SYNTH_DIR)/stages
MACRO_DIR ?= build/macros

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB_SLOW ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SIGNOFF_SDC_DIR ?= /opt/signoff

# design description
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
DESIGN_TOP := $(call design_field,["top"])
RTL_FILES := $(call design_field,["files"])
SYNTH_TOP ?= $(DESIGN_TOP)
SYNTH_SDC ?= $(firstword $(call design_field,["flow"]["sdc"]))
# files that the synthesis SDC sources, so that a change of theirs reruns synthesis
SYNTH_SDC_SOURCES ?=
SYNTH_NETLIST = $(SYNTH_DIR)/$(SYNTH_TOP).v

# macro list, remade on every run; the script rewrites it only when it changes
include $(MACRO_DIR)/macros.mk
$(MACRO_DIR)/macros.mk: tools-force
	@mkdir -p $(@D)
	@python3 scripts/list_macros.py --out $(@D) --use $(call design_field,["macros"]) > $(@D)/list.txt

SYNTH_ARGS = --top $(SYNTH_TOP) --out $(SYNTH_DIR) --sdc $(SYNTH_SDC) $(if $(CORRELATORS),-G CORRELATORS=$(CORRELATORS)) \
	--lib $(STDCELL_LIB_SLOW) $(addprefix --lib ,$(MACRO_LIBS_SLOW)) \
	--lef $(TECH_LEF) --lef $(STDCELL_LEF) $(addprefix --lef ,$(MACRO_LEFS)) \
	--signoff-dir $(SIGNOFF_SDC_DIR) $(if $(SYNTH_STAGES),--stages $(SYNTH_STAGES)) $(if $(CLOCK_GATE),--clock-gate $(CLOCK_GATE))
SYNTH_INPUTS = tools/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SDC_SOURCES) $(SIGNOFF_SDC_DIR)/sdc.tcl \
	$(MACRO_DIR)/macros.mk $(STDCELL_LIB_SLOW) $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LIBS_SLOW) $(MACRO_LEFS)

# the stamp holds a hash of every input, and is rewritten only when that changes,
# so synthesis reruns on a change of content and not of date
$(SYNTH_DIR)/inputs.sha256: tools-force
	@mkdir -p $(@D)
	@{ $(SYNTH) --version && echo '$(SYNTH_ARGS)' && sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(SYNTH) tools/synth.tcl $(SYNTH_ARGS) --threads $(SYNTH_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	test -s $@
	grep -h -e '\[FLOW-04[012]\]' -e '\[PROOF-001\]' $(SYNTH_DIR)/synth.log | tee $(SYNTH_DIR)/summary.txt
	cat $(SYNTH_DIR)/area.rpt $(SYNTH_DIR)/slack.rpt >> $(SYNTH_DIR)/summary.txt

.PHONY: synth tool-versions tools-force
synth: $(SYNTH_NETLIST)

tool-versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(SIM) --version
	@$(EQUIV) --version

tools-force:

include tools/equiv.mk tools/xcheck.mk
