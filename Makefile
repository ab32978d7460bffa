CLOCK_GATE ?= sg13g2_slgcp_1
PNR_DIR ?= build/pnr
SIGNOFF_CONFIG = signoff/chert_svo.toml

.DEFAULT_GOAL := place

include tools/tools.mk

# test cases from the reference model
.PHONY: cases
cases:
	python3 tests/gen_cases.py

# layout stages, each from the database of the one before
PNR_SCRIPTS = flow/settings.tcl
PNR_ENV = NETLIST=$(SYNTH_NETLIST) PNR_DIR=$(PNR_DIR) SDC_FILE=constraints/func.sdc \
	MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW)"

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

$(PNR_DIR)/6_place.png: $(PNR_DIR)/6_place.odb flow/picture.tcl
	PNR_DIR=$(PNR_DIR) PICTURE_STAGE=6_place QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

.PHONY: floorplan place picture
floorplan: $(PNR_DIR)/5_pdn.odb
place: $(PNR_DIR)/6_place.odb
picture: $(PNR_DIR)/6_place.png

# own checks
.PHONY: check-withdrawn check-floorplan
check-withdrawn: $(SYNTH_NETLIST)
	python3 scripts/check_withdrawn.py $(SYNTH_NETLIST) $(wildcard $(PNR_DIR)/*.def $(PNR_DIR)/*.gds)

check-floorplan: $(PNR_DIR)/6_place.odb
	python3 scripts/check_floorplan.py $(PNR_DIR)/6_place.def

# sign-off
.PHONY: signoff-function signoff-early ci
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

signoff-early: $(PNR_DIR)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/6_place.def --out build/signoff/early

ci: signoff-function place check-floorplan check-withdrawn signoff-early
