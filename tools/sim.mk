SIM_THREADS ?= 4
CELL_MODELS ?= $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# gate-level simulation with the kit's models: top, sources, include folder
# The cell models carry only zero delays, so their specify blocks are dropped.
# FUNCTIONAL selects the SRAM models without their timing shell.
gate_sim = $(SIM_RUN) -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	-I $(3) --top $(1) $(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS)) $(2)
