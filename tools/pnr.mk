# Place and route tool for the layout flow (flow/flow.mk includes this file)

# laypnr takes OpenROAD's command line and Tcl, so the stock flow runs on it as is
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# OpenROAD reads the pictures and checks from DEF, since it can't read laypnr's .odb
PNR_VIEWER ?= openroad
