CLOCK_GATE ?= sg13g2_slgcp_1
SYNTH_SDC = constraints/synth.sdc
SYNTH_SDC_SOURCES = constraints/func.sdc
PNR_DIR ?= build/pnr

.DEFAULT_GOAL := place

# the part that make builds: the 256x32 derivative, release 2.0. The 512x16
# part's layout is release 1.3, built from commit 7c8cd0d (its base from
# 313c4de), so here PART=512x16 serves its sources, bench, coverage and mutants only.
PART ?= 256x32
PART_512X16_RELEASE = the 512x16 part's layout is release 1.3: build it from commit 7c8cd0d (git checkout 7c8cd0d, then make signoff)
ifeq ($(PART),512x16)
DESIGN_JSON = design.json
SIGNOFF_CONFIG = signoff/chert_svo.toml
ifneq ($(filter-out signoff-function cases macro-duty macro-power gate-checks gate-checks-closed,$(or $(MAKECMDGOALS),$(.DEFAULT_GOAL))),)
$(error $(PART_512X16_RELEASE))
endif
else ifeq ($(PART),256x32)
DESIGN_JSON = design_256x32.json
SIGNOFF_CONFIG = signoff/chert_svo_256x32.toml
else
$(error PART is 256x32 or 512x16)
endif

MACRO_DIR = build/macros/$(PART)

include tools/tools.mk
include tools/sim.mk
include tools/sync_jitter.mk
include tools/acc_bench.mk
include tools/macro_duty.mk
include tools/gate_checks.mk
include tools/port_tests.mk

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

$(PNR_DIR)/6_place.odb: $(PNR_DIR)/5_pdn.odb flow/place.tcl flow/spares.tcl constraints/func.sdc $(PNR_SCRIPTS)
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
POWER_SOURCES = signoff/chert_svo_256x32.power.toml
$(POWER_SOURCES): $(PNR_DIR)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py --def $(PNR_DIR)/final.def --out $@

$(PNR_DIR)/6_place.png: $(PNR_DIR)/6_place.odb flow/picture.tcl
	PNR_DIR=$(PNR_DIR) PICTURE_STAGE=6_place QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

# the README's picture of the routed layout: flow/picture.tcl draws the final DEF,
# and ImageMagick reduces it to 480 pixels and 256 colours in doc/layout.png
layout-picture: $(PNR_DIR)/final.def flow/picture.tcl
	PNR_DIR=$(PNR_DIR) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(PNR_DIR)/picture_final.log 2>&1
	convert $(PNR_DIR)/final.png -resize 480x480 -colors 256 PNG8:doc/layout.png

.PHONY: floorplan place stitch cts route final picture layout-picture power-sources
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
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast typ
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/chert_svo_$(corner).spef)
HANDOFF_VIEWS = $(HANDOFF_DIR)/chert_svo.gds $(HANDOFF_DIR)/chert_svo.v $(HANDOFF_DIR)/chert_svo.lef $(HANDOFF_SPEF) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/chert_svo_$(mode)_$(corner).lib)) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/chert_svo_$(mode)_$(corner)_insertion.tsv)) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/chert_svo_$(mode).sdc) \
	$(HANDOFF_DIR)/chert_svo.odb $(HANDOFF_DIR)/chert_svo.def $(HANDOFF_DIR)/chert_svo_scan_chains.txt
HANDOFF_MANIFEST = $(HANDOFF_DIR)/MANIFEST.txt

$(HANDOFF_DIR)/chert_svo.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/chert_svo.v: $(PNR_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

# the routed database, readable by the router that wrote it, and its DEF for other tools
$(HANDOFF_DIR)/chert_svo.odb: $(PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/chert_svo.def: $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	cp $< $@

# scan order: chain, position from scan_in, flip-flop, clock
$(HANDOFF_DIR)/chert_svo_scan_chains.txt: $(PNR_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --out $@ $(HANDOFF_VIEWS)

# the hand-off constraints name the register nearest the mean clock arrival, where the
# project's own call the sign-off helper
$(HANDOFF_WORK)/reference_pins_%.tsv: $(PNR_DIR)/final.def $(HANDOFF_SPEF) constraints/%.sdc flow/reference_pins.tcl flow/views.tcl $(PNR_SCRIPTS)
	@mkdir -p $(@D)
	$(PNR_ENV) VIEW_DIR=$(HANDOFF_DIR) REFERENCE_SDC=constraints/$*.sdc REFERENCE_PINS=$@ \
		openroad -threads 2 -exit flow/reference_pins.tcl > $(HANDOFF_WORK)/reference_pins_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(HANDOFF_WORK)/reference_pins_$*.log; exit 1; }

$(HANDOFF_DIR)/chert_svo_%.sdc: constraints/%.sdc $(HANDOFF_WORK)/reference_pins_%.tsv scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --pins $(HANDOFF_WORK)/reference_pins_$*.tsv --out $@ $<

.PRECIOUS: $(HANDOFF_WORK)/reference_pins_%.tsv $(HANDOFF_WORK)/views_%.sdc

$(HANDOFF_DIR)/chert_svo.lef: $(PNR_DIR)/final.odb flow/abstract.tcl flow/shapes.tcl $(PNR_SCRIPTS)
	@mkdir -p $(HANDOFF_WORK)
	$(PNR_ENV) ABSTRACT_FILE=$@ $(PNR_RUN) -threads 1 flow/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep '^abstract:' $(HANDOFF_WORK)/abstract.log

# the routed wires, extracted once as sign-off does and scaled to each corner
$(HANDOFF_SPEF) &: $(PNR_DIR)/final.def flow/view_spef.tcl scripts/scale_spef.py $(PNR_SCRIPTS)
	@mkdir -p $(HANDOFF_WORK)
	$(PNR_ENV) VIEW_DIR=$(HANDOFF_DIR) openroad -threads 2 -exit flow/view_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
		|| { rm -f $(HANDOFF_SPEF); tail -n 20 $(HANDOFF_WORK)/spef.log; exit 1; }

# the port drivers would count into every arc of the timing views, so these are written without them
$(HANDOFF_WORK)/views_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# one run for each mode and corner, with only that corner's libraries loaded, writes the
# view and its insertion delay file
VIEW_INPUTS = $(PNR_DIR)/final.odb flow/timing_view.tcl flow/views.tcl $(PNR_SCRIPTS)
timing_view = $(PNR_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(HANDOFF_WORK)/views_$(1).sdc VIEW_DIR=$(HANDOFF_DIR) \
	$(PNR_RUN) -threads 2 flow/timing_view.tcl > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 \
	|| { rm -f $(HANDOFF_DIR)/chert_svo_$(1)_$(2).lib $(HANDOFF_DIR)/chert_svo_$(1)_$(2)_insertion.tsv; \
		tail -n 20 $(HANDOFF_WORK)/timing_$(1)_$(2).log; exit 1; }

$(HANDOFF_DIR)/chert_svo_func_%.lib $(HANDOFF_DIR)/chert_svo_func_%_insertion.tsv: $(HANDOFF_DIR)/chert_svo_%.spef \
		$(HANDOFF_WORK)/views_func.sdc $(VIEW_INPUTS)
	$(call timing_view,func,$*)

$(HANDOFF_DIR)/chert_svo_shift_%.lib $(HANDOFF_DIR)/chert_svo_shift_%_insertion.tsv: $(HANDOFF_DIR)/chert_svo_%.spef \
		$(HANDOFF_WORK)/views_shift.sdc $(VIEW_INPUTS)
	$(call timing_view,shift,$*)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_MANIFEST)

# the timing views in a top of their own, and the hand-off constraints read without the
# sign-off helper, each held to the routed block timed with the project's constraints
CHECK_VIEWS_DIR ?= $(HANDOFF_WORK)/check
CHECK_VIEWS_LOGS = $(foreach mode,$(HANDOFF_MODES),$(CHECK_VIEWS_DIR)/flat_$(mode).log $(CHECK_VIEWS_DIR)/readback_$(mode).log \
	$(foreach corner,$(HANDOFF_CORNERS),$(CHECK_VIEWS_DIR)/view_$(mode)_$(corner).log))
flat_slack = mkdir -p $(CHECK_VIEWS_DIR); \
	$(PNR_ENV) VIEW_DIR=$(HANDOFF_DIR) FLAT_SDC=$< FLAT_SLACKS=$(basename $@) openroad -threads 2 -exit flow/flat_slack.tcl > $@ 2>&1 \
	|| { mv $@ $@.failed; tail -n 20 $@.failed; exit 1; }
view_trial = mkdir -p $(CHECK_VIEWS_DIR); \
	$(PNR_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(HANDOFF_DIR) TRIAL_DIR=$(CHECK_VIEWS_DIR) \
	$(PNR_RUN) -threads 2 flow/view_trial.tcl > $@ 2>&1 || { mv $@ $@.failed; tail -n 20 $@.failed; exit 1; }

$(CHECK_VIEWS_DIR)/flat_%.log: constraints/%.sdc $(HANDOFF_SPEF) flow/flat_slack.tcl flow/views.tcl $(PNR_SCRIPTS)
	$(flat_slack)

$(CHECK_VIEWS_DIR)/readback_%.log: $(HANDOFF_DIR)/chert_svo_%.sdc $(HANDOFF_SPEF) flow/flat_slack.tcl flow/views.tcl $(PNR_SCRIPTS)
	$(flat_slack)

$(CHECK_VIEWS_DIR)/view_func_%.log: $(HANDOFF_DIR)/chert_svo_func_%.lib $(HANDOFF_DIR)/chert_svo_func_%_insertion.tsv \
		flow/view_trial.tcl flow/views.tcl $(PNR_SCRIPTS)
	$(call view_trial,func,$*)

$(CHECK_VIEWS_DIR)/view_shift_%.log: $(HANDOFF_DIR)/chert_svo_shift_%.lib $(HANDOFF_DIR)/chert_svo_shift_%_insertion.tsv \
		flow/view_trial.tcl flow/views.tcl $(PNR_SCRIPTS)
	$(call view_trial,shift,$*)

.PHONY: check-views
check-views: $(CHECK_VIEWS_LOGS) scripts/check_views.py
	python3 scripts/check_views.py --views $(HANDOFF_DIR) --work $(CHECK_VIEWS_DIR) --table $(CHECK_VIEWS_DIR)/ports.tsv

# the abstract routed in a small chip top: no top wire or via inside the L below
# the chip's own layer, no router violation, and every net reaches its pins
ABSTRACT_CHECK_DIR ?= build/abstract
ABSTRACT_CHECK_LEF ?= $(HANDOFF_DIR)/chert_svo.lef

.PHONY: check-abstract
check-abstract: $(ABSTRACT_CHECK_LEF) $(PNR_DIR)/final.def scripts/check_abstract.tcl flow/shapes.tcl $(PNR_SCRIPTS)
	@mkdir -p $(ABSTRACT_CHECK_DIR)
	$(PNR_ENV) ABSTRACT_FILE=$(ABSTRACT_CHECK_LEF) OUTLINE_DEF=$(PNR_DIR)/final.def CONTEXT_DIR=$(ABSTRACT_CHECK_DIR) \
		$(PNR_RUN) -threads 4 scripts/check_abstract.tcl > $(ABSTRACT_CHECK_DIR)/check.log 2>&1; status=$$?; \
		grep '^check-abstract:' $(ABSTRACT_CHECK_DIR)/check.log || tail -n 20 $(ABSTRACT_CHECK_DIR)/check.log; \
		test $$status -eq 0 && grep -q '^check-abstract: PASS' $(ABSTRACT_CHECK_DIR)/check.log

# own checks
.PHONY: check-withdrawn check-floorplan equiv xcheck sync-jitter
sync-jitter: $(SYNC_JITTER_PASSED)
check-withdrawn: $(SYNTH_NETLIST) $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	python3 scripts/check_withdrawn.py $(SYNTH_NETLIST) $(PNR_DIR)/final.v $(PNR_DIR)/final.gds

# the part's macros in its synthesized and routed netlists and its GDS
MACRO_PLAN = --expect RM_IHPSG13_2P_256x32_c2_bm_bist=8 --expect RM_IHPSG13_1P_256x64_c2_bm_bist=4 \
	--forbid RM_IHPSG13_2P_512x16 --forbid RM_IHPSG13_2P_512x32
.PHONY: check-macros
check-macros: $(SYNTH_NETLIST) $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	$${PYTHON_EXE:-python3} scripts/check_macros.py $(MACRO_PLAN) $(SYNTH_NETLIST) $(PNR_DIR)/final.v $(PNR_DIR)/final.gds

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

# clock insertion delay and skew at the slow, typical and fast corners
# SPEF_SLOW, SPEF_TYP and SPEF_FAST take the parasitics of sign-off; without them the
# routed wires are extracted, or an unrouted design is estimated
CLOCK_DESIGN ?= $(PNR_DIR)/final.odb
CLOCK_REPORT ?= $(PNR_DIR)/clock_report.txt
SPEF_SLOW ?=
SPEF_TYP ?=
SPEF_FAST ?=

.PHONY: clock-report
clock-report: $(CLOCK_DESIGN) scripts/clock_report.tcl
	@rm -f $(CLOCK_REPORT)
	$(PNR_ENV) CLOCK_DESIGN=$(CLOCK_DESIGN) CLOCK_REPORT=$(CLOCK_REPORT) SPEF_SLOW=$(SPEF_SLOW) SPEF_TYP=$(SPEF_TYP) SPEF_FAST=$(SPEF_FAST) \
		$(PNR_RUN) -threads 4 scripts/clock_report.tcl > $(CLOCK_REPORT:.txt=.log) 2>&1; status=$$?; \
		if [ -s $(CLOCK_REPORT) ]; then cat $(CLOCK_REPORT); else tail -n 20 $(CLOCK_REPORT:.txt=.log); fi; \
		exit $$status

# the clock trees level by level, buffers, gates and sinks at each depth (no timing)
TREE_DESIGN ?= $(PNR_DIR)/7_cts.odb
TREE_REPORT ?= $(PNR_DIR)/clock_tree_levels.txt
.PHONY: clock-tree-levels
clock-tree-levels: $(TREE_DESIGN) scripts/clock_tree_levels.tcl
	$(PNR_ENV) TREE_DESIGN=$(TREE_DESIGN) TREE_REPORT=$(TREE_REPORT) \
		$(PNR_RUN) -threads 2 scripts/clock_tree_levels.tcl > $(TREE_REPORT:.txt=.log) 2>&1 \
		|| { tail -n 20 $(TREE_REPORT:.txt=.log); exit 1; }
	@cat $(TREE_REPORT)

# power of the clock tree stage's database at the typical corner, with the
# switching activity of a sign-off workload run read by pin name
POWER_DESIGN ?= $(PNR_DIR)/7_cts.odb
POWER_ACTIVITY ?= build/signoff/full/activity/activity.tcl
.PHONY: tree-power
tree-power: $(POWER_DESIGN) scripts/tree_power.tcl
	$(PNR_ENV) POWER_DESIGN=$(POWER_DESIGN) POWER_ACTIVITY=$(POWER_ACTIVITY) \
		$(PNR_RUN) -threads 2 scripts/tree_power.tcl > $(POWER_DESIGN:.odb=_power.log) 2>&1 \
		|| { tail -n 20 $(POWER_DESIGN:.odb=_power.log); exit 1; }
	@sed -n '/^tree power/,$$p' $(POWER_DESIGN:.odb=_power.log)

# power of a sign-off run by unit and class, the clock gates, idle register clocks
# and the clock trees by level and arm; POWER_SPLIT_MACROS adds the macro accesses
# that sign-off leaves out ([power] macro_mw rows), and is left out if the file is absent
POWER_SPLIT_RUN ?= build/signoff/full
POWER_SPLIT_DEF ?= $(POWER_SPLIT_RUN)/layout/final.def
POWER_SPLIT_MACROS ?= $(wildcard $(SIGNOFF_CONFIG:.toml=.macro_power.toml))
POWER_SPLIT_DIR ?= build/power_split
.PHONY: power-split
power-split: scripts/power_split.py
	@mkdir -p $(POWER_SPLIT_DIR)
	python3 scripts/power_split.py $(POWER_SPLIT_RUN) --def $(POWER_SPLIT_DEF) \
		$(if $(POWER_SPLIT_MACROS),--macro-power $(POWER_SPLIT_MACROS)) $(if $(POWER_SPLIT_TITLE),--title "$(POWER_SPLIT_TITLE)") \
		--out $(POWER_SPLIT_DIR)/power_split.rst
	@cat $(POWER_SPLIT_DIR)/power_split.rst

# macro access power that sign-off's power check leaves out, from the duty of each
# port's enables in the workload run, written as the part's [power] setting
MACRO_POWER_RUN ?= build/signoff/full
MACRO_POWER_SETTING = $(SIGNOFF_CONFIG:.toml=.macro_power.toml)
.PHONY: macro-power
macro-power: $(MACRO_DUTY_LOG) scripts/macro_power.py
	python3 scripts/macro_power.py --duty $(MACRO_DUTY_LOG) --run $(MACRO_POWER_RUN) --macros $(MACRO_NAMES) \
		--liberty-dir $(MACRO_KIT)/lib --out $(MACRO_POWER_SETTING) > $(MACRO_DUTY_DIR)/macro_power.txt; \
		status=$$?; cat $(MACRO_DUTY_DIR)/macro_power.txt; exit $$status

# the committed setting against the one that the last sign-off run gives
.PHONY: check-macro-power
check-macro-power: $(MACRO_DUTY_LOG) scripts/macro_power.py
	python3 scripts/macro_power.py --duty $(MACRO_DUTY_LOG) --run $(MACRO_POWER_RUN) --macros $(MACRO_NAMES) \
		--liberty-dir $(MACRO_KIT)/lib --out $(MACRO_DUTY_DIR)/setting.toml > $(MACRO_DUTY_DIR)/check.txt \
		|| { cat $(MACRO_DUTY_DIR)/check.txt; exit 1; }
	grep -v '^#' $(MACRO_DUTY_DIR)/setting.toml > $(MACRO_DUTY_DIR)/setting.rows
	grep -v '^#' $(MACRO_POWER_SETTING) > $(MACRO_DUTY_DIR)/committed.rows
	diff $(MACRO_DUTY_DIR)/committed.rows $(MACRO_DUTY_DIR)/setting.rows \
		&& echo "macro power: $(MACRO_POWER_SETTING) matches $(MACRO_POWER_RUN)"

# the routed netlist against the RTL, with scan held off
equiv: $(EQUIV_PASSED)

# no control output unknown after reset, in the synthesized netlist
xcheck: $(XCHECK_PASSED)

# sign-off
.PHONY: signoff-function signoff-early signoff ci
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function-$(PART)

# the 512x16 part's bench on these sources, as CI runs it
.PHONY: bench-512x16
bench-512x16:
	signoff run signoff/chert_svo.toml --only lock,design,bench --out build/signoff/bench-512x16

signoff-early: $(PNR_DIR)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/6_place.def --out build/signoff/early

# every check of the sign-off command, then the project's own
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
# the release bars: nothing may be open. SIGNOFF_RELEASE= runs the plain full check instead,
# with the extra DRC rules, and is the run that renews the record (SIGNOFF_FLAGS=--record),
# since a release run compares with the record and cannot write it
SIGNOFF_RELEASE ?= --release
# the clock report takes the parasitics that sign-off extracted
SIGNOFF_SPEF = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,build/signoff/full/parasitics/$(corner).spef)

signoff: final $(POWER_SOURCES) handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(MAKE) -k -j 4 check-floorplan check-withdrawn check-macros check-route equiv xcheck scan-flush sync-jitter check-abstract \
		check-views spare-report check-macro-power gate-checks acc-bench port-tests clock-report SPEF_SLOW=$(word 1,$(SIGNOFF_SPEF)) SPEF_TYP=$(word 2,$(SIGNOFF_SPEF)) \
		SPEF_FAST=$(word 3,$(SIGNOFF_SPEF)) || status=1; \
	exit $$status

ci: signoff-function bench-512x16 gate-checks acc-bench port-tests final check-route check-floorplan check-withdrawn check-macros equiv sync-jitter signoff-early

# the worst path of every sample clock endpoint below a slack bound, on sign-off's parasitics,
# grouped by register and split into clock to output, logic, repair buffers, wire and skew
SPLIT_DESIGN ?= $(PNR_DIR)/final.def
SPLIT_SPEF ?= build/signoff/full/parasitics/slow_1p08V_125C.spef
SPLIT_DIR ?= $(PNR_DIR)/split
SPLIT_SLACK ?= 0.2
.PHONY: endpoint-split
endpoint-split: $(SPLIT_DESIGN) scripts/endpoint_split.tcl scripts/endpoint_split.py
	@mkdir -p $(SPLIT_DIR)
	$(PNR_ENV) SPLIT_DESIGN=$(SPLIT_DESIGN) SPLIT_SPEF=$(SPLIT_SPEF) SPLIT_REPORT=$(SPLIT_DIR)/paths.json SPLIT_SLACK=$(SPLIT_SLACK) \
		$(PNR_RUN) -threads 4 scripts/endpoint_split.tcl > $(SPLIT_DIR)/split.log 2>&1 \
		|| { tail -n 20 $(SPLIT_DIR)/split.log; exit 1; }
	python3 scripts/endpoint_split.py $(SPLIT_DIR)/paths.json --slack $(SPLIT_SLACK) --out $(SPLIT_DIR)/groups.txt

# the nearest free spare cell of each cell that the revision needs, within the plan's bound
SPARE_DEF ?= $(PNR_DIR)/final.def
SPARE_BOUND ?= 200
SPARE_NEEDS ?= eco/rev2/needs.tsv

.PHONY: spare-report
spare-report: $(SPARE_DEF) $(SPARE_NEEDS) scripts/spare_report.py
	python3 scripts/spare_report.py --def $(SPARE_DEF) --needs $(SPARE_NEEDS) --bound $(SPARE_BOUND) --out $(PNR_DIR)/spare_report.tsv

# the accumulator read ports: worst setup and hold from the macro outputs to the capture
# registers and from the registers to the read port's inputs, one corner a run
READ_CORNER ?= slow
READ_SPEF ?= build/signoff/full/parasitics/$(if $(filter fast,$(READ_CORNER)),fast_1p32V_m40C,slow_1p08V_125C).spef
.PHONY: read-port-paths
read-port-paths: $(PNR_DIR)/final.def scripts/read_port_paths.tcl
	$(PNR_ENV) READ_DESIGN=$(PNR_DIR)/final.def READ_SPEF=$(READ_SPEF) READ_CORNER=$(READ_CORNER) \
		READ_REPORT=$(PNR_DIR)/read_port_paths_$(READ_CORNER).txt \
		$(PNR_RUN) -threads 2 scripts/read_port_paths.tcl > $(PNR_DIR)/read_port_paths_$(READ_CORNER).log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/read_port_paths_$(READ_CORNER).log; exit 1; }
	@cat $(PNR_DIR)/read_port_paths_$(READ_CORNER).txt

# release 1.3 is the metal-only revision rev2 of the 1.3 base, whose RTL and
# bench patches are part of the sources from release 2.0 on. The base and its
# revision stage are built from the release commit alone.
REVISION_TARGETS = revision revision-synth check-eco eco-paths revision-function revision-equiv signoff-revision signoff-base
.PHONY: $(REVISION_TARGETS)
$(REVISION_TARGETS):
	@echo "$@: $(PART_512X16_RELEASE)"; exit 1
