# Simulator command lines (Poppy), called by the project's own check scripts
#   make -f tools/sim.mk sim-four-state SIM_TOP=... SIM_RTL="..." SIM_BENCH="..." SIM_ARGS="..."

SIM_EXE     ?= poppy
SIM_THREADS ?= 2

KIT_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Kit models where they lie: the SRAM behaviour and the clock gate cell with its primitives
SIM_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_CELLS)/sg13g2_udp.v \
              -v $(KIT_CELLS)/sg13g2_stdcell.v

# Four states from time 0: every register and memory word starts unknown
.PHONY: sim-four-state
sim-four-state:
	$(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -DFUNCTIONAL -nospecify \
	  --timescale 1ns/1ps $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) --top $(SIM_TOP) $(SIM_ARGS)
