TOP := wsc_top
BUILD_DIR := build/$(TOP)
SYNTH_DIR := $(BUILD_DIR)/synth
EQUIV_DIR := $(BUILD_DIR)/equiv
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

# SOURCES
# The RTL file list is kept in design.json alone.
DESIGN_JSON := design.json
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
DESIGN_FILES := $(call design_list,files)
DESIGN_INCLUDES := $(call design_list,inc)

# TARGETS
.DEFAULT_GOAL := all
.PHONY: all synth equiv

all: synth equiv

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/equivalent

include tools/tools.mk
include tb/bench.mk
include tools/sim.mk
-include tools/pnr.mk flow/flow.mk
