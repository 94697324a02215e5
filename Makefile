# LEVELS
# Each level's top, design file, constraints and build folders are in flow/levels/LEVEL.mk, and its layout
# settings in flow/levels/LEVEL.tcl. make alone builds the four-lane level; make LEVEL=wsc_top_l2 the
# two-lane one.
LEVELS := wsc_top wsc_top_l2
LEVEL ?= wsc_top
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL=$(LEVEL) is none of $(LEVELS))
endif
include flow/levels/$(LEVEL).mk

# THE KIT
# The kit's root and the OpenROAD flow's folder come from the environment. Without it every kit path would start at the root folder
# and the first stage that reads one would fail far from the cause, so make stops here instead.
ifeq ($(strip $(PDK_ROOT)),)
$(error PDK_ROOT is not set: it names the folder that holds the kit's ihp-sg13g2 folder)
endif
ifeq ($(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref),)
$(error PDK_ROOT=$(PDK_ROOT) holds no ihp-sg13g2/libs.ref)
endif
ifeq ($(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2),)
$(error FLOW_HOME=$(FLOW_HOME) holds no platforms/ihp-sg13g2, the OpenROAD flow's platform files)
endif
BUILD_DIR := build/$(TOP)
SYNTH_DIR := $(BUILD_DIR)/synth
EQUIV_DIR := $(BUILD_DIR)/equiv
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

SDC_BUDGETS := flow/loop_budgets.sdc

# SOURCES
# The RTL file list is kept in design.json alone.
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
DESIGN_FILES := $(call design_list,files)
DESIGN_INCLUDES := $(call design_list,inc)

# CONTENT STAMPS
# A source file stands in a rule by a stamp that changes only with the file's content, so that a new
# checkout, whose files all carry new dates, redoes only the stages whose inputs really changed.
CONTENT_DIR := build/content
content = $(patsubst %,$(CONTENT_DIR)/%.sha256,$(1))

# Each make writes a file of its own beside the stamp, so that makes side by side in one checkout do not
# take each other's half-written stamps for a change.
$(CONTENT_DIR)/%.sha256: % content_check
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $< > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: content_check
content_check: ;

# TARGETS
.DEFAULT_GOAL := all
.PHONY: all synth equiv

all: synth equiv

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/equivalent

include tools/tools.mk
include tb/bench.mk
include tools/sim.mk
SIGNOFF_PROJECT_CHECKS := checks
-include tools/pnr.mk flow/flow.mk
include scripts/checks.mk

# CONTINUOUS INTEGRATION
# For each level: the function checks, the level's extra bench checks (the four-lane level's line
# mutants, the cases outside sign-off's bench runs, the swap reset test), then the whole flow from the
# RTL as far as detailed routing, with the early constraint check on its placed design and the
# equivalence of its routed netlist. Each step stops the run on a failure.
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS := 8
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_EARLY_DEF = $(FLOW_BUILD)/3_3_place.def

.PHONY: ci ci_function ci_layout ci_early check_flow

# The routed flow's slack in both modes and its router markers at its last stage, less what
# signoff/pending lists. The function mode is read from the flow's own table, shift from its mode report.
check_flow: $(FLOW_BUILD)/reports/$(FINAL_STAGE)_timing.txt $(FLOW_BUILD)/reports/$(FINAL_STAGE)_shift_timing.txt
	python3 scripts/check_flow.py --timing func=$(FLOW_BUILD)/reports/$(FINAL_STAGE)_timing.txt \
	    --timing shift=$(FLOW_BUILD)/reports/$(FINAL_STAGE)_shift_timing.txt \
	    --drc $(FLOW_BUILD)/reports/$(FINAL_STAGE)_drc.rpt --level $(TOP) --pending signoff/pending

.PHONY: ci_level level_copies
ci: level_copies
	for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level ci_level || exit 1; done

# The two-lane level's top, bench and constraints are generated from the four-lane files.
level_copies:
	python3 scripts/level_copy.py --check

ci_level: ci_function $(CI_BENCH_EXTRA) ci_layout

ci_function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)-ci_function

ci_layout: equiv route check_floorplan check_clock_roots check_flow ci_early equiv_final

ci_early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CI_EARLY_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)-ci_early
