CLOCK_GATE ?= sg13g2_slgcp_1
SYNTH_SDC = constraints/synth.sdc
SYNTH_SDC_SOURCES = constraints/func.sdc
PNR_DIR ?= build/pnr
SIGNOFF_CONFIG = signoff/chert_svo.toml

.DEFAULT_GOAL := place

include tools/tools.mk
include tools/sim.mk
include tools/sync_jitter.mk

# test cases from the reference model
.PHONY: cases
cases:
	python3 tests/gen_cases.py

# layout stages, each from the database of the one before
PNR_SCRIPTS = flow/settings.tcl
PNR_TIMING = flow/timing.tcl constraints/func.sdc constraints/shift.sdc
PNR_ENV = NETLIST=$(SYNTH_NETLIST) PNR_DIR=$(PNR_DIR) SDC_FILE=constraints/func.sdc \
	SHIFT_SDC_FILE=constraints/shift.sdc MACRO_LEFS="$(MACRO_LEFS)" MACRO_GDS="$(MACRO_GDS)" \
	MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$(MACRO_LIBS_FAST)"

$(PNR_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(PNR_SCRIPTS)
	@mkdir -p $(@D)
	$(PNR_ENV) $(PNR_RUN) -threads 4 flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 || { tail -n 20 $(PNR_DIR)/1_floorplan.log; exit 1; }

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/1_floorplan.odb flow/scan_swap.tcl $(PNR_SCRIPTS)
	$(PNR_ENV) $(PNR_RUN) -threads 4 flow/scan_swap.tcl > $(PNR_DIR)/2_scan.log 2>&1 || { tail -n 20 $(PNR_DIR)/2_scan.log; exit 1; }

$(PNR_DIR)/3_macros.odb: $(PNR_DIR)/2_scan.odb flow/macros.tcl $(PNR_SCRIPTS)
	$(PNR_ENV) $(PNR_RUN) -threads 4 flow/macros.tcl > $(PNR_DIR)/3_macros.log 2>&1 || { tail -n 20 $(PNR_DIR)/3_macros.log; exit 1; }

$(PNR_DIR)/4_pins.odb: $(PNR_DIR)/3_macros.odb flow/pins.tcl $(PNR_SCRIPTS)
	$(PNR_ENV) $(PNR_RUN) -threads 4 flow/pins.tcl > $(PNR_DIR)/4_pins.log 2>&1 || { tail -n 20 $(PNR_DIR)/4_pins.log; exit 1; }

$(PNR_DIR)/5_pdn.odb: $(PNR_DIR)/4_pins.odb flow/pdn.tcl $(PNR_SCRIPTS)
	$(PNR_ENV) $(PNR_RUN) -threads 4 flow/pdn.tcl > $(PNR_DIR)/5_pdn.log 2>&1 || { tail -n 20 $(PNR_DIR)/5_pdn.log; exit 1; }

$(PNR_DIR)/6_place.odb: $(PNR_DIR)/5_pdn.odb flow/place.tcl constraints/func.sdc $(PNR_SCRIPTS)
	$(PNR_ENV) $(PNR_RUN) flow/place.tcl > $(PNR_DIR)/6_place.log 2>&1 || { tail -n 20 $(PNR_DIR)/6_place.log; exit 1; }

# scan chains are stitched on the legal placement and written out for the flush simulation
$(PNR_DIR)/6_stitch.odb $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/6_place.odb flow/scan_stitch.tcl constraints/func.sdc $(PNR_SCRIPTS)
	$(PNR_ENV) $(PNR_RUN) flow/scan_stitch.tcl > $(PNR_DIR)/6_stitch.log 2>&1 || { tail -n 20 $(PNR_DIR)/6_stitch.log; exit 1; }

$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/6_stitch.odb flow/cts.tcl $(PNR_TIMING) $(PNR_SCRIPTS)
	$(PNR_ENV) $(PNR_RUN) flow/cts.tcl > $(PNR_DIR)/7_cts.log 2>&1 || { tail -n 20 $(PNR_DIR)/7_cts.log; exit 1; }

$(PNR_DIR)/8_route.odb: $(PNR_DIR)/7_cts.odb flow/route.tcl $(PNR_TIMING) $(PNR_SCRIPTS)
	$(PNR_ENV) $(PNR_RUN) flow/route.tcl > $(PNR_DIR)/8_route.log 2>&1 || { tail -n 20 $(PNR_DIR)/8_route.log; exit 1; }

$(PNR_DIR)/final.def $(PNR_DIR)/final.odb $(PNR_DIR)/final.v &: $(PNR_DIR)/8_route.odb flow/finish.tcl $(PNR_SCRIPTS)
	$(PNR_ENV) $(PNR_RUN) flow/finish.tcl > $(PNR_DIR)/final.log 2>&1 || { tail -n 20 $(PNR_DIR)/final.log; exit 1; }

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def scripts/merge_gds.py $(PNR_SCRIPTS)
	$(PNR_ENV) $${PYTHON_EXE:-python3} scripts/merge_gds.py --def $(PNR_DIR)/final.def --out $@ > $(PNR_DIR)/gds.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(PNR_DIR)/gds.log; exit 1; }

# IR-drop feed points where the chip's TopMetal2 straps cross the block's supply pins
POWER_SOURCES = signoff/chert_svo.power.toml
$(POWER_SOURCES): $(PNR_DIR)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py --def $(PNR_DIR)/final.def --out $@

$(PNR_DIR)/6_place.png: $(PNR_DIR)/6_place.odb flow/picture.tcl
	PNR_DIR=$(PNR_DIR) PICTURE_STAGE=6_place QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

.PHONY: floorplan place stitch cts route final picture power-sources
floorplan: $(PNR_DIR)/5_pdn.odb
place: $(PNR_DIR)/6_place.odb
stitch: $(PNR_DIR)/6_stitch.odb
cts: $(PNR_DIR)/7_cts.odb
route: $(PNR_DIR)/8_route.odb
final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
picture: $(PNR_DIR)/6_place.png
power-sources: $(POWER_SOURCES)

# hand-off views of the routed block
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = slow fast typ
HANDOFF_VIEWS = $(HANDOFF_DIR)/chert_svo.gds $(HANDOFF_DIR)/chert_svo.v $(HANDOFF_DIR)/chert_svo.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/chert_svo_$(corner).lib $(HANDOFF_DIR)/chert_svo_$(corner).spef) \
	$(HANDOFF_DIR)/chert_svo_func.sdc $(HANDOFF_DIR)/chert_svo_shift.sdc

$(HANDOFF_DIR)/chert_svo.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/chert_svo.v: $(PNR_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/chert_svo_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_WORK)/abstract.lef: $(PNR_DIR)/final.odb flow/abstract.tcl $(PNR_SCRIPTS)
	@mkdir -p $(@D)
	$(PNR_ENV) ABSTRACT_FILE=$@ $(PNR_RUN) -threads 1 flow/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_DIR)/chert_svo.lef: $(HANDOFF_WORK)/abstract.lef $(PNR_DIR)/final.def scripts/lef_outline.py
	python3 scripts/lef_outline.py $< --def $(PNR_DIR)/final.def --out $@

# the port drivers would count into every arc of the timing views, so these are written without them
$(HANDOFF_WORK)/views.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# one run for each corner, with only that corner's libraries loaded
$(HANDOFF_DIR)/chert_svo_%.lib $(HANDOFF_DIR)/chert_svo_%.spef: $(PNR_DIR)/final.odb $(HANDOFF_WORK)/views.sdc flow/timing_view.tcl scripts/scale_spef.py $(PNR_SCRIPTS)
	$(PNR_ENV) VIEW_CORNER=$* VIEW_SDC=$(HANDOFF_WORK)/views.sdc VIEW_DIR=$(HANDOFF_DIR) \
		$(PNR_RUN) -threads 1 flow/timing_view.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# own checks
.PHONY: check-withdrawn check-floorplan equiv xcheck sync-jitter
sync-jitter: $(SYNC_JITTER_PASSED)
check-withdrawn: $(SYNTH_NETLIST) $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	python3 scripts/check_withdrawn.py $(SYNTH_NETLIST) $(PNR_DIR)/final.v $(PNR_DIR)/final.gds

# router markers and the flow's own slack after routing
.PHONY: check-route
check-route: $(PNR_DIR)/8_route.odb
	python3 scripts/check_route.py $(PNR_DIR)/8_route.log signoff/pending

check-floorplan: $(PNR_DIR)/6_place.odb
	python3 scripts/check_floorplan.py $(PNR_DIR)/6_place.def

# scan flush through every chain of the routed netlist
SCAN_FLUSH_DIR ?= build/scan_flush
SCAN_FLUSH_NETLIST ?= $(PNR_DIR)/final.v
SCAN_CHAIN_COUNT = 16

$(SCAN_FLUSH_DIR)/scan_chains.svh: $(PNR_DIR)/scan_chains.txt scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(PNR_DIR)/scan_chains.txt --count $(SCAN_CHAIN_COUNT) --out $@

.PHONY: scan-flush
scan-flush: $(SCAN_FLUSH_DIR)/scan_chains.svh $(SCAN_FLUSH_NETLIST) tests/scan_flush_tb.sv
	$(call gate_sim,scan_flush_tb,$(SCAN_FLUSH_NETLIST) tests/scan_flush_tb.sv,$(SCAN_FLUSH_DIR)) \
		> $(SCAN_FLUSH_DIR)/scan_flush.log 2>&1; status=$$?; \
		grep 'scan flush' $(SCAN_FLUSH_DIR)/scan_flush.log || tail -n 20 $(SCAN_FLUSH_DIR)/scan_flush.log; \
		test $$status -eq 0 && grep -q '^scan flush: PASS' $(SCAN_FLUSH_DIR)/scan_flush.log

# clock insertion delay and skew at both corners
# SPEF_SLOW and SPEF_FAST take the parasitics of sign-off; without them the
# routed wires are extracted, or an unrouted design is estimated
CLOCK_DESIGN ?= $(PNR_DIR)/final.odb
CLOCK_REPORT ?= $(PNR_DIR)/clock_report.txt
SPEF_SLOW ?=
SPEF_FAST ?=

.PHONY: clock-report
clock-report: $(CLOCK_DESIGN) scripts/clock_report.tcl
	@rm -f $(CLOCK_REPORT)
	$(PNR_ENV) CLOCK_DESIGN=$(CLOCK_DESIGN) CLOCK_REPORT=$(CLOCK_REPORT) SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) \
		$(PNR_RUN) -threads 4 scripts/clock_report.tcl > $(CLOCK_REPORT:.txt=.log) 2>&1; status=$$?; \
		if [ -s $(CLOCK_REPORT) ]; then cat $(CLOCK_REPORT); else tail -n 20 $(CLOCK_REPORT:.txt=.log); fi; \
		exit $$status

# the routed netlist against the RTL, with scan held off
equiv: $(EQUIV_PASSED)

# no control output unknown after reset, in the synthesized netlist
xcheck: $(XCHECK_PASSED)

# sign-off
.PHONY: signoff-function signoff-early signoff ci
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(PNR_DIR)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/6_place.def --out build/signoff/early

# every check of the sign-off command, then the project's own
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: final $(POWER_SOURCES) handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(MAKE) -k check-floorplan check-withdrawn check-route equiv xcheck scan-flush clock-report sync-jitter || status=1; \
	exit $$status

ci: signoff-function final check-route check-floorplan check-withdrawn equiv sync-jitter signoff-early
