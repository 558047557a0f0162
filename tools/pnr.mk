# Place and route tool for the layout flow (flow/flow.mk includes this file)

PNR_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# laypnr takes OpenROAD's command line and Tcl, so the stock flow runs on it as is
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# OpenROAD reads the pictures and checks from DEF, since it can't read laypnr's .odb
PNR_VIEWER ?= openroad

# laypnr's own clock tree options. Without -max_skew its tree builder spends skew on
# timing. -latency_as_skew builds the ideal latencies that PRE_CTS_TCL sets on pins
# (the SRAM clock lead) into the tree and then removes them.
export PNR_CTS_OPTIONS ?= -max_skew 0.3 -latency_as_skew

# laypnr's repair on the routed design, a hook after detailed routing
export PNR_ROUTED_REPAIR_TCL ?= $(PNR_TOOLS_DIR)/pnr_routed_repair.tcl
