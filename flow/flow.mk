FLOW_DESIGN ?= $(TOP)
FLOW_BUILD ?= build/$(FLOW_DESIGN)
FLOW_NETLIST ?= $(FLOW_BUILD)/synth/$(FLOW_DESIGN).v
FLOW_SDC ?= $(SDC_FUNC)
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_REPORTS = $(FLOW_BUILD)/reports
FLOW_SHIFT_SDC ?= $(SDC_SHIFT)
FLOW_LEVEL_SETTINGS = flow/settings.tcl flow/levels/$(LEVEL).tcl
FLOW_COMMON = $(FLOW_LEVEL_SETTINGS) flow/libraries.tcl flow/rc.tcl flow/constraints.tcl flow/port_hold.tcl $(LEVEL_OFFSETS) flow/loop_budgets.sdc \
              tools/pnr_hooks.tcl
FLOW_CLOCKS = flow/clock_latency.tcl flow/timing_summary.tcl $(FLOW_SHIFT_SDC)
FLOW_ENV = FLOW_LEVEL=$(LEVEL) BUILD_DIR=$(FLOW_BUILD) DESIGN_NETLIST=$(FLOW_NETLIST) FUNC_SDC=$(FLOW_SDC)
OPENROAD ?= openroad
KLAYOUT ?= klayout
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
FLOW_VIEWS = $(FLOW_BUILD)/views
FLOW_VIEW_FILES = $(addprefix $(FLOW_VIEWS)/$(FLOW_DESIGN), .gds .lef .v .spef _slow.lib _typ.lib _fast.lib _func.sdc _shift.sdc)
FLOW_MODES = func shift

# Sign-off: the installed command on the whole configuration, then the project's own checks, which
# are make targets named here.
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(FLOW_DESIGN).toml
SIGNOFF_JOBS ?= 8
SIGNOFF_PROJECT_CHECKS ?=

.PHONY: floorplan pdn place place_report place_route_estimate place_image check_floorplan
.PHONY: cts cts_report route eco route_report final gds views final_image spare_image layout signoff frozen_base

# LAYOUT SOURCE
# From release 1.3 the layout is again the whole flow from the RTL. Release 1.2, release 1.1's layout with
# a metal-only change, is built from its own commit (README).
FINAL_STAGE := 5_3_eco
LAYOUT_REPORTS = route cts_report route_report

all: layout equiv_final

layout: final gds views $(LAYOUT_REPORTS)

floorplan: $(FLOW_BUILD)/2_4_spares.odb
pdn: $(FLOW_BUILD)/2_3_pdn.odb
place: $(FLOW_BUILD)/3_3_place.odb
place_report: $(FLOW_REPORTS)/3_3_place_timing.txt
place_route_estimate: $(FLOW_REPORTS)/3_3_place_routed_timing.txt
place_image: $(FLOW_REPORTS)/placed.png

# FLOORPLAN
$(FLOW_BUILD)/2_1_floorplan.odb: $(call content,flow/floorplan.tcl) $(call content,$(FLOW_COMMON)) $(FLOW_NETLIST) $(call content,$(FLOW_SDC))
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_2_scan.odb: $(call content,flow/scan_replace.tcl) $(FLOW_BUILD)/2_1_floorplan.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/2_2_scan.log flow/scan_replace.tcl

$(FLOW_BUILD)/2_3_pdn.odb: $(call content,flow/pdn.tcl) $(FLOW_BUILD)/2_2_scan.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/2_3_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/2_4_spares.odb: $(call content,flow/spares.tcl flow/spare_sites.py) $(FLOW_BUILD)/2_3_pdn.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/2_4_spares.log flow/spares.tcl

# PLACEMENT
$(FLOW_BUILD)/3_1_global_place.odb: $(call content,flow/global_place.tcl) $(FLOW_BUILD)/2_4_spares.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/3_1_global_place.log flow/global_place.tcl

$(FLOW_BUILD)/3_2_scan_stitch.odb: $(call content,flow/scan_stitch.tcl) $(FLOW_BUILD)/3_1_global_place.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/3_2_scan_stitch.log flow/scan_stitch.tcl

$(FLOW_BUILD)/3_3_place.odb: $(call content,flow/place.tcl) $(FLOW_BUILD)/3_2_scan_stitch.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/3_3_place.log flow/place.tcl

$(FLOW_REPORTS)/3_3_place_timing.txt: $(call content,flow/report.tcl flow/slack_table.tcl) $(FLOW_BUILD)/3_3_place.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) STAGE=3_3_place $(PNR_RUN) -log $(FLOW_LOGS)/3_3_place_report.log flow/report.tcl

$(FLOW_REPORTS)/3_3_place_routed_timing.txt: $(call content,flow/report.tcl flow/slack_table.tcl) $(FLOW_BUILD)/3_3_place.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) STAGE=3_3_place ROUTE_ESTIMATE=1 $(PNR_RUN) -log $(FLOW_LOGS)/3_3_place_route_estimate.log flow/report.tcl

# PICTURES AND CHECKS
$(FLOW_REPORTS)/placed.png: $(call content,scripts/layout_image.tcl) $(FLOW_BUILD)/3_3_place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/3_3_place.def LAYOUT_IMAGE=$@ \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl > $(FLOW_LOGS)/placed_image.log

check_floorplan: $(FLOW_BUILD)/3_3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/3_3_place.def $(addprefix --settings ,$(FLOW_LEVEL_SETTINGS)) \
	    --chains $(FLOW_BUILD)/scan_chains.txt --floorplan $(FLOW_REPORTS)/floorplan.txt

# CLOCK ROOTS
# The clock muxes and the core_clk root buffer stand as the floorplan placed them, on the routed layout.
.PHONY: check_clock_roots
check_clock_roots: $(FLOW_BUILD)/5_2_detail_route.odb
	python3 scripts/check_clock_roots.py --design $(FLOW_BUILD)/clock_roots.txt --def $(FLOW_BUILD)/5_2_detail_route.def

# CLOCK TREES
cts: $(FLOW_BUILD)/4_4_cts_repair.odb

$(FLOW_BUILD)/4_1_cts.odb: $(call content,flow/cts.tcl) $(FLOW_BUILD)/3_3_place.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/4_1_cts.log flow/cts.tcl

$(FLOW_BUILD)/4_2_skew.odb: $(call content,flow/skew_schedule.tcl) $(FLOW_BUILD)/4_1_cts.odb $(call content,$(FLOW_COMMON)) $(call content,$(FLOW_CLOCKS))
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/4_2_skew.log flow/skew_schedule.tcl

$(FLOW_BUILD)/4_3_scan_clock.odb: $(call content,flow/scan_clock.tcl) $(FLOW_BUILD)/4_2_skew.odb $(call content,$(FLOW_COMMON)) $(call content,$(FLOW_CLOCKS))
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/4_3_scan_clock.log flow/scan_clock.tcl

$(FLOW_BUILD)/4_4_cts_repair.odb: $(call content,flow/cts_repair.tcl) $(FLOW_BUILD)/4_3_scan_clock.odb $(call content,$(FLOW_COMMON)) $(call content,$(FLOW_CLOCKS))
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/4_4_cts_repair.log flow/cts_repair.tcl

# ROUTING
route: $(FLOW_BUILD)/5_2_detail_route.odb

$(FLOW_BUILD)/5_1_global_route.odb: $(call content,flow/global_route.tcl) $(FLOW_BUILD)/4_4_cts_repair.odb $(call content,$(FLOW_COMMON)) $(call content,$(FLOW_CLOCKS))
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/5_1_global_route.log flow/global_route.tcl

$(FLOW_BUILD)/5_2_detail_route.odb: $(call content,flow/detail_route.tcl) $(FLOW_BUILD)/5_1_global_route.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/5_2_detail_route.log flow/detail_route.tcl

# ECO
# Nets that detailed routing took near a slew or capacitance limit are repaired and routed again.
eco: $(FLOW_BUILD)/5_3_eco.odb

$(FLOW_BUILD)/5_3_eco.odb: $(call content,flow/eco.tcl) $(FLOW_BUILD)/5_2_detail_route.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/5_3_eco.log flow/eco.tcl

# FINAL DATABASE AND GDS
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.odb: $(call content,flow/final.tcl) $(FLOW_BUILD)/$(FINAL_STAGE).odb $(call content,$(FLOW_COMMON)) $(call content,$(FLOW_CLOCKS))
	$(FLOW_ENV) FINAL_STAGE=$(FINAL_STAGE) $(PNR_RUN) -log $(FLOW_LOGS)/6_final.log flow/final.tcl

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb

# The kit leaves some cells of the SRAM's GDS empty.
$(FLOW_BUILD)/final.gds: $(call content,flow/gds.py) $(FLOW_BUILD)/final.def
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(FLOW_BUILD)/final.def -rd top=$(FLOW_DESIGN) -rd out=$@ \
	    -rd tech=$(FLOW_PLATFORM)/sg13g2.lyt -rd map=$(FLOW_PLATFORM)/sg13g2.map \
	    -rd "lefs=$(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(FLOW_KIT)/sg13g2_sram/lef/$(FLOW_SRAM).lef" \
	    -rd "cells=$(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(FLOW_KIT)/sg13g2_sram/gds/$(FLOW_SRAM).gds" \
	    -rd 'allow_empty=RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    > $(FLOW_LOGS)/6_gds.log 2>&1 || { grep -v "No mapping" $(FLOW_LOGS)/6_gds.log | tail -n 20; exit 1; }
	test -s $@

# RELEASED LAYOUT
# A level with a released layout must rebuild it byte for byte while another level changes the flow.
.PHONY: def_check
def_check: $(FLOW_BUILD)/final.def
	@test -n "$(RELEASED_DEF_SHA256)" || { echo "FAIL def_check: $(LEVEL) names no released DEF digest"; exit 1; }
	@digest=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$digest" = "$(RELEASED_DEF_SHA256)" ]; then \
	    echo "PASS def_check: $< is the released layout ($$digest)"; \
	else \
	    echo "FAIL def_check: $< has SHA-256 $$digest, the released layout $(RELEASED_DEF_SHA256)"; exit 1; \
	fi

# HAND-OFF VIEWS
views: $(FLOW_VIEW_FILES)

$(FLOW_VIEWS)/$(FLOW_DESIGN).gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The abstract is checked against the die polygon of the routed layout, and removed if it fails.
$(FLOW_VIEWS)/$(FLOW_DESIGN).lef $(FLOW_VIEWS)/$(FLOW_DESIGN).v $(FLOW_VIEWS)/$(FLOW_DESIGN).spef &: \
        $(call content,flow/views.tcl flow/rc.tcl) $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(call content,$(FLOW_LEVEL_SETTINGS)) \
        $(call content,scripts/check_abstract.py)
	$(FLOW_ENV) VIEW=layout VIEW_CORNER=slow $(PNR_RUN) -log $(FLOW_LOGS)/7_views_layout.log flow/views.tcl
	python3 scripts/check_abstract.py --lef $(FLOW_VIEWS)/$(FLOW_DESIGN).lef --def $(FLOW_BUILD)/final.def --macro $(FLOW_DESIGN) \
	    || { rm -f $(FLOW_VIEWS)/$(FLOW_DESIGN).lef; exit 1; }

# Liberty views are timed from an SDC without set_driving_cell, one corner a session. Each session
# also reports the clock latency at the registers.
$(FLOW_VIEWS)/views_func.sdc: $(call content,$(FLOW_SDC))
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $(FLOW_SDC) > $@

$(FLOW_VIEWS)/$(FLOW_DESIGN)_%.lib $(FLOW_REPORTS)/views_latency_%.txt: $(call content,flow/views.tcl) $(FLOW_BUILD)/final.odb \
        $(FLOW_VIEWS)/views_func.sdc $(call content,$(FLOW_LEVEL_SETTINGS) flow/rc.tcl) $(call content,flow/clock_latency.tcl)
	$(FLOW_ENV) VIEW=liberty VIEW_CORNER=$* VIEW_SDC=$(FLOW_VIEWS)/views_func.sdc \
	    $(PNR_RUN) -log $(FLOW_LOGS)/7_views_$*.log flow/views.tcl

# A mode's SDC must stand alone: no sourced file, no path into the repository or the tools.
$(FLOW_VIEWS)/$(FLOW_DESIGN)_%.sdc: $(call content,flow/views.tcl flow/rc.tcl) $(FLOW_BUILD)/final.odb $(call content,$(FLOW_SDC)) $(call content,$(FLOW_SHIFT_SDC)) $(call content,$(FLOW_LEVEL_SETTINGS))
	$(FLOW_ENV) VIEW=sdc VIEW_MODE=$* VIEW_CORNER=slow $(PNR_RUN) -log $(FLOW_LOGS)/7_views_$*_sdc.log flow/views.tcl
	! grep -v "^#" $@ | grep -n -E "^[[:space:]]*(source|read_sdc)[[:space:]]|/opt/|constraints/|\.(sdc|tcl)\b" \
	    || { rm -f $@; echo "$@ refers to a file outside the hand-off"; exit 1; }

# HAND-OFF
# The routed database, every view, the clock latencies and the routed skew schedule, collected afresh
# on each call with a manifest of sizes, checksums and the commit.
FLOW_HANDOFF = $(FLOW_BUILD)/handoff
FLOW_HANDOFF_FILES = $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_VIEW_FILES) \
                     $(foreach corner,slow typ fast,$(FLOW_REPORTS)/views_latency_$(corner).txt) \
                     $(FLOW_REPORTS)/skew_schedule_routed.txt

$(FLOW_REPORTS)/skew_schedule_routed.txt: $(FLOW_BUILD)/final.odb

# RELEASE 1.7 AS THE FROZEN START
# Release 1.8 keeps release 1.7's outline, pins, pin order and ports at both levels. Release 1.7 is rebuilt
# from its own commit in a checkout and build folder of its own, one level at a time; sign-off's frozen
# table and the view comparison read it.
FROZEN_COMMIT := c9f3804
FROZEN_RELEASE := 1.7
FROZEN_DIR ?= build/release-$(FROZEN_RELEASE)
FROZEN_BASE ?= $(FROZEN_DIR)/build/$(FLOW_DESIGN)
FROZEN_FILES := final.def final.gds $(addprefix views/$(FLOW_DESIGN),.lef .v _slow.lib _typ.lib _fast.lib _func.sdc _shift.sdc)

frozen_base: $(addprefix $(FROZEN_BASE)/,$(FROZEN_FILES))

$(addprefix $(FROZEN_BASE)/,$(FROZEN_FILES)) &:
	scripts/release_build.sh $(FROZEN_COMMIT) $(FROZEN_DIR)/src $(FROZEN_DIR)/build LEVEL=$(LEVEL) layout

# Every difference of the abstract and the views against the frozen release's goes into the hand-off.
FLOW_VIEWS_REPORT := $(FLOW_REPORTS)/views_against_release_$(FROZEN_RELEASE).txt

$(FLOW_VIEWS_REPORT): $(call content,scripts/compare_views.py) $(FLOW_VIEW_FILES) $(addprefix $(FROZEN_BASE)/,$(FROZEN_FILES))
	python3 scripts/compare_views.py --base $(FROZEN_BASE)/views --new $(FLOW_VIEWS) --design $(FLOW_DESIGN) \
	    --abstract listed --output $@

# A level without a frozen release (the two-lane level) hands off its views without the comparison.
FLOW_HANDOFF_FILES += $(if $(HANDOFF_AGAINST_FROZEN),$(FLOW_VIEWS_REPORT))

.PHONY: handoff
handoff: $(FLOW_HANDOFF_FILES)
	rm -rf $(FLOW_HANDOFF)
	mkdir -p $(FLOW_HANDOFF)
	cp $(FLOW_HANDOFF_FILES) $(FLOW_HANDOFF)/
	python3 scripts/handoff_manifest.py --folder $(FLOW_HANDOFF) --design $(FLOW_DESIGN) --output $(FLOW_HANDOFF)/manifest.txt

# STAGE REPORTS
# Each stage with the flow's constraints, then each mode with its own sign-off SDC alone.
cts_report: $(FLOW_REPORTS)/4_4_cts_repair_timing.txt $(foreach mode,$(FLOW_MODES),$(FLOW_REPORTS)/4_4_cts_repair_$(mode)_timing.txt)
route_report: $(foreach stage,5_2_detail_route 5_3_eco,$(FLOW_REPORTS)/$(stage)_timing.txt \
                  $(foreach mode,$(FLOW_MODES),$(FLOW_REPORTS)/$(stage)_$(mode)_timing.txt)) \
              $(FLOW_REPORTS)/5_3_eco_slow_stages.txt

# HOLD TRACE
# Where the tree stage's hold repair spent its buffers: every hold buffer of its database with the pin
# that its chain pads, in insertion order, and for the pins of the first HOLD_TRACE_COUNT buffers (one
# round's count, read from the stage's log) the worst hold path at the fast corner and the clocks of its
# registers on the database before the repair. Reads the stage databases as they stand; builds nothing.
HOLD_TRACE_COUNT ?=
.PHONY: hold_trace
hold_trace:
	@test -n "$(HOLD_TRACE_COUNT)" || { echo "hold_trace: give HOLD_TRACE_COUNT, the buffers of the round to trace"; exit 1; }
	@test -f $(FLOW_BUILD)/4_4_cts_repair.odb -a -f $(FLOW_BUILD)/4_3_scan_clock.odb || { echo "hold_trace: no tree stage databases in $(FLOW_BUILD)"; exit 1; }
	$(FLOW_ENV) TRACE_DB=$(FLOW_BUILD)/4_4_cts_repair.odb TRACE_OUT=$(FLOW_REPORTS)/hold_trace_ends.txt \
	    $(PNR_RUN) -log $(FLOW_LOGS)/hold_trace_ends.log flow/hold_trace_ends.tcl
	grep -v '^#' $(FLOW_REPORTS)/hold_trace_ends.txt | head -n $(HOLD_TRACE_COUNT) | cut -d' ' -f3 | cut -d, -f1 \
	    | sed 's/\\//g' > $(FLOW_REPORTS)/hold_trace_pins.txt
	$(FLOW_ENV) TRACE_DB=$(FLOW_BUILD)/4_3_scan_clock.odb TRACE_ENDS=$(FLOW_REPORTS)/hold_trace_pins.txt \
	    TRACE_OUT=$(FLOW_REPORTS)/hold_trace_clocks.txt $(PNR_RUN) -log $(FLOW_LOGS)/hold_trace_clocks.log flow/hold_trace_clocks.tcl

# The same clocks for a list of pins from elsewhere (another release's round), on this build's database
.PHONY: hold_trace_given
hold_trace_given:
	@test -f "$(HOLD_TRACE_PINS)" || { echo "hold_trace_given: give HOLD_TRACE_PINS, a file of pins"; exit 1; }
	$(FLOW_ENV) TRACE_DB=$(FLOW_BUILD)/4_3_scan_clock.odb TRACE_ENDS=$(HOLD_TRACE_PINS) \
	    TRACE_OUT=$(FLOW_REPORTS)/hold_trace_clocks_given.txt $(PNR_RUN) -log $(FLOW_LOGS)/hold_trace_given.log flow/hold_trace_clocks.tcl

# The slowest single stages of the routed layout at the slow corner
$(FLOW_REPORTS)/5_3_eco_slow_stages.txt: $(call content,flow/slow_stages.tcl) $(FLOW_BUILD)/5_3_eco.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) STAGE=5_3_eco $(PNR_RUN) -log $(FLOW_LOGS)/5_3_eco_slow_stages.log flow/slow_stages.tcl

$(FLOW_REPORTS)/4_4_cts_repair_timing.txt: $(call content,flow/report.tcl flow/slack_table.tcl) $(FLOW_BUILD)/4_4_cts_repair.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) STAGE=4_4_cts_repair $(PNR_RUN) -log $(FLOW_LOGS)/4_4_cts_repair_report.log flow/report.tcl

$(FLOW_REPORTS)/5_2_detail_route_timing.txt: $(call content,flow/report.tcl flow/slack_table.tcl) $(FLOW_BUILD)/5_2_detail_route.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) STAGE=5_2_detail_route $(PNR_RUN) -log $(FLOW_LOGS)/5_2_detail_route_report.log flow/report.tcl

$(FLOW_REPORTS)/5_3_eco_timing.txt: $(call content,flow/report.tcl flow/slack_table.tcl) $(FLOW_BUILD)/5_3_eco.odb $(call content,$(FLOW_COMMON))
	$(FLOW_ENV) STAGE=5_3_eco $(PNR_RUN) -log $(FLOW_LOGS)/5_3_eco_report.log flow/report.tcl

$(FLOW_REPORTS)/4_4_cts_repair_%_timing.txt: $(call content,flow/mode_report.tcl flow/slack_table.tcl) $(FLOW_BUILD)/4_4_cts_repair.odb $(call content,$(FLOW_COMMON)) $(call content,$(FLOW_CLOCKS))
	$(FLOW_ENV) STAGE=4_4_cts_repair MODE=$* $(PNR_RUN) -log $(FLOW_LOGS)/4_4_cts_repair_$*_report.log flow/mode_report.tcl

$(FLOW_REPORTS)/5_2_detail_route_%_timing.txt: $(call content,flow/mode_report.tcl flow/slack_table.tcl) $(FLOW_BUILD)/5_2_detail_route.odb $(call content,$(FLOW_COMMON)) $(call content,$(FLOW_CLOCKS))
	$(FLOW_ENV) STAGE=5_2_detail_route MODE=$* $(PNR_RUN) -log $(FLOW_LOGS)/5_2_detail_route_$*_report.log flow/mode_report.tcl

$(FLOW_REPORTS)/5_3_eco_%_timing.txt: $(call content,flow/mode_report.tcl flow/slack_table.tcl) $(FLOW_BUILD)/5_3_eco.odb $(call content,$(FLOW_COMMON)) $(call content,$(FLOW_CLOCKS))
	$(FLOW_ENV) STAGE=5_3_eco MODE=$* $(PNR_RUN) -log $(FLOW_LOGS)/5_3_eco_$*_report.log flow/mode_report.tcl

final_image: $(FLOW_REPORTS)/final.png

# 4 um a pixel keeps the picture to a few hundred kB.
$(FLOW_REPORTS)/final.png: $(call content,scripts/layout_image.tcl) $(FLOW_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/final.def LAYOUT_IMAGE=$@ LAYOUT_RESOLUTION=4 \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl > $(FLOW_LOGS)/final_image.log

spare_image: $(FLOW_REPORTS)/spare_map.png

# The spare groups over the outline and the macros, one square a group.
$(FLOW_REPORTS)/spare_map.png: $(call content,scripts/spare_map.py) $(FLOW_BUILD)/final.def
	$(KLAYOUT) -zz -r scripts/spare_map.py -rd def_file=$(FLOW_BUILD)/final.def -rd out=$@ \
	    -rd "macro_size=$$(awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(FLOW_KIT)/sg13g2_sram/lef/$(FLOW_SRAM).lef)" \
	    > $(FLOW_LOGS)/spare_image.log

# SIGN-OFF
# For each level, a clean build from the committed files, then the whole sign-off run. The project's
# own checks run even when the command fails, and either failure fails the target.
# The sign-off command's LVS extractor crashes when HOME is unset, twenty minutes into the run.
.PHONY: signoff_level
signoff:
	@test -n "$$HOME" || { echo "make signoff needs HOME set: the sign-off command's LVS step crashes without it"; exit 1; }
	status=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level signoff_level || status=1; done; \
	exit $$status

signoff_level:
	@test -n "$$HOME" || { echo "make signoff needs HOME set: the sign-off command's LVS step crashes without it"; exit 1; }
	rm -rf $(FLOW_BUILD)
	$(MAKE) all $(SIGNOFF_INPUTS)
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(if $(SIGNOFF_PROJECT_CHECKS),$(MAKE) -k $(SIGNOFF_PROJECT_CHECKS) || status=1;) \
	exit $$status

# The kit's main and extra DRC rules on the routed layout, run apart from the whole sign-off because the
# extra rules take over an hour on one core.
SIGNOFF_FULL_DRC_CONFIG ?= signoff/$(FLOW_DESIGN)_full_drc.toml

.PHONY: signoff_full_drc
signoff_full_drc: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def
	$(SIGNOFF) run $(SIGNOFF_FULL_DRC_CONFIG) --only drc -j $(SIGNOFF_JOBS) --out build/signoff/$(FLOW_DESIGN)-full_drc

# The kit's density rules on the routed layout, from their own configuration, apart from the
# main sign-off.
SIGNOFF_DENSITY_CONFIG ?= signoff/$(FLOW_DESIGN)_density.toml

.PHONY: signoff_density
signoff_density: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def
	$(SIGNOFF) run $(SIGNOFF_DENSITY_CONFIG) --only drc -j $(SIGNOFF_JOBS) --out build/signoff/$(FLOW_DESIGN)-density

# POWER
# Idle power comes from the power check alone, on the idle run (signoff/LEVEL_idle.toml). The breakdown
# groups the power check's instance table of each run by cell kind, SRAM port and unit.
SIGNOFF_IDLE_CONFIG ?= signoff/$(FLOW_DESIGN)_idle.toml

.PHONY: power_idle power_measure power_breakdown
power_idle: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def
	$(SIGNOFF) run $(SIGNOFF_IDLE_CONFIG) --only power -j $(SIGNOFF_JOBS) --out build/signoff/$(FLOW_DESIGN)-idle

# Power while the workload's stream is measured comes from the power and IR checks on the workload run,
# counted inside the stream (signoff/LEVEL_measure.toml). The window moves with the core period, so it is
# checked against an RTL run at the period of the level's design file first.
SIGNOFF_MEASURE_CONFIG ?= signoff/$(FLOW_DESIGN)_measure.toml

power_measure: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def $(call content,scripts/measure_window.py)
	python3 scripts/measure_window.py --design $(DESIGN_JSON) --config $(SIGNOFF_MEASURE_CONFIG) \
	    --work build/measure_window/$(FLOW_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_MEASURE_CONFIG) --only power,ir -j $(SIGNOFF_JOBS) --out build/signoff/$(FLOW_DESIGN)-measure

# Each run's sign-off folder and title, and the folder of the tables, can be given on the command line,
# for a workload taken from a whole sign-off run under another name. The workload's case is taken from the
# case folder of the design file's workload run, and its readout of the lane counters gives each lane's
# edges.
POWER_RUN_NAME ?= $(FLOW_DESIGN)
POWER_WORKLOAD_RUN ?= build/signoff/$(FLOW_DESIGN)
POWER_IDLE_RUN ?= build/signoff/$(FLOW_DESIGN)-idle
POWER_MEASURE_RUN ?= build/signoff/$(FLOW_DESIGN)-measure
POWER_WORKLOAD_NAME ?= $(POWER_RUN_NAME)
POWER_IDLE_NAME ?= $(POWER_RUN_NAME), idle
POWER_MEASURE_NAME ?= $(POWER_RUN_NAME), measuring
POWER_REPORTS ?= $(FLOW_REPORTS)
POWER_CASE ?= $(shell python3 -c 'import json, sys; \
    runs = [run.split() for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
    words = next((run for run in runs if "+test=workload" in run), None); \
    folders = [word[len("+cases="):] for word in words or [] if word.startswith("+cases=")]; \
    print((folders + ["tests/cases"])[0] + "/workload.case" if words else "")' $(DESIGN_JSON))

power_breakdown: $(call content,scripts/power_breakdown.py)
	@test -n "$(POWER_CASE)" || { echo "power_breakdown: $(DESIGN_JSON) has no bench run +test=workload"; exit 1; }
	mkdir -p $(POWER_REPORTS)
	python3 scripts/power_breakdown.py --power $(POWER_WORKLOAD_RUN)/power \
	    --activity $(POWER_WORKLOAD_RUN)/activity/activity.tcl --def $(FLOW_BUILD)/final.def \
	    --case $(POWER_CASE) --report $(POWER_WORKLOAD_RUN)/report.json \
	    --run "$(POWER_WORKLOAD_NAME)" > $(POWER_REPORTS)/power_workload.txt
	python3 scripts/power_breakdown.py --power $(POWER_IDLE_RUN)/power \
	    --activity $(POWER_IDLE_RUN)/activity/activity.tcl --def $(FLOW_BUILD)/final.def \
	    --report $(POWER_IDLE_RUN)/report.json \
	    --run "$(POWER_IDLE_NAME)" > $(POWER_REPORTS)/power_idle.txt
	python3 scripts/power_breakdown.py --power $(POWER_MEASURE_RUN)/power \
	    --activity $(POWER_MEASURE_RUN)/activity/activity.tcl --def $(FLOW_BUILD)/final.def \
	    --report $(POWER_MEASURE_RUN)/report.json \
	    --run "$(POWER_MEASURE_NAME)" > $(POWER_REPORTS)/power_measure.txt
	cat $(POWER_REPORTS)/power_workload.txt $(POWER_REPORTS)/power_idle.txt $(POWER_REPORTS)/power_measure.txt

# OFFSET PROBE
# The level placed in a folder of its own with no offsets at the macro clock pins, then its paths by
# class: the macro reads give the least offset each schedule entry needs, and the paths into the macros
# and their hold the most and the least that they allow.
OFFSET_PROBE_BUILD := $(FLOW_BUILD)_offset_probe

.PHONY: offset_probe
offset_probe: $(FLOW_NETLIST) $(call content,flow/no_offsets.sdc flow/path_classes.tcl $(FLOW_COMMON))
	$(MAKE) --no-print-directory place FLOW_BUILD=$(OFFSET_PROBE_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) \
	    FLOW_ENV="$(FLOW_ENV) OFFSETS_SDC=flow/no_offsets.sdc BUILD_DIR=$(OFFSET_PROBE_BUILD)"
	$(FLOW_ENV) BUILD_DIR=$(OFFSET_PROBE_BUILD) OFFSETS_SDC=flow/no_offsets.sdc STAGE=3_3_place \
	    $(PNR_RUN) -log $(OFFSET_PROBE_BUILD)/logs/3_3_place_path_classes.log flow/path_classes.tcl
	cat $(OFFSET_PROBE_BUILD)/reports/3_3_place_path_classes.txt

# SPEED GRADE PROBE (run F0)
# Release 1.3's RTL and flow, built from its own commit in a folder of its own with core_clk at the speed
# grade's period, through placement and the clock trees; then its failing paths by class at both stages.
SPEED_COMMIT := 6f6949b
SPEED_PERIOD := 5.882
SPEED_DIR ?= build/f0
SPEED_SDC := build/func_$(SPEED_PERIOD).sdc
SPEED_BUILD := $(SPEED_DIR)/build/$(FLOW_DESIGN)

.PHONY: speed_probe
speed_probe: $(call content,flow/path_classes.tcl $(FLOW_LEVEL_SETTINGS))
	scripts/release_build.sh $(SPEED_COMMIT) $(SPEED_DIR)/src $(SPEED_DIR)/build content_check
	sed -e 's/^create_clock -name core_clk -period 6.45 /create_clock -name core_clk -period $(SPEED_PERIOD) /' \
	    -e 's/^set core_period 6.45$$/set core_period $(SPEED_PERIOD)/' \
	    $(SPEED_DIR)/src/constraints/func.sdc > $(SPEED_DIR)/src/$(SPEED_SDC).new
	test $$(grep -c -e '-period $(SPEED_PERIOD) ' -e '^set core_period $(SPEED_PERIOD)$$' $(SPEED_DIR)/src/$(SPEED_SDC).new) -eq 2
	cmp -s $(SPEED_DIR)/src/$(SPEED_SDC).new $(SPEED_DIR)/src/$(SPEED_SDC) || mv $(SPEED_DIR)/src/$(SPEED_SDC).new $(SPEED_DIR)/src/$(SPEED_SDC)
	rm -f $(SPEED_DIR)/src/$(SPEED_SDC).new
	scripts/release_build.sh $(SPEED_COMMIT) $(SPEED_DIR)/src $(SPEED_DIR)/build place_report cts_report \
	    SDC_FUNC=$(SPEED_SDC) FLOW_SDC=$(SPEED_SDC) THREADS=$(THREADS)
	for stage in 3_3_place 4_4_cts_repair; do \
	    BUILD_DIR=$(SPEED_BUILD) FUNC_SDC=$(SPEED_DIR)/src/$(SPEED_SDC) STAGE=$$stage \
	        $(PNR_RUN) -log $(SPEED_BUILD)/logs/$${stage}_path_classes.log flow/path_classes.tcl || exit 1; \
	done
	cat $(SPEED_BUILD)/reports/3_3_place_path_classes.txt $(SPEED_BUILD)/reports/4_4_cts_repair_path_classes.txt
