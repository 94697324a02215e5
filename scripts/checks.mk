# SETTINGS
# Each level's checks write to a folder of their own: build/checks for wsc_top, build/checks_l2 for
# wsc_top_l2. Every check reads the shared settings and then the level's own, as the flow does.
CHECK_BUILD ?= build/checks$(patsubst wsc_top%,%,$(LEVEL))
CHECK_SETTINGS ?= flow/settings.tcl flow/levels/$(LEVEL).tcl
CHECK_THREADS := 3
NETLIST_SIM_THREADS := $(CHECK_THREADS)
OPENROAD ?= openroad
CHECK_PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(CHECK_THREADS)

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

include tools/netlist_sim.mk

.PHONY: checks scan_sim xprop_sim reset_checks clock_check clock_root_check hold_check spare_check decap_report layer_diff port_hold_count

# LAYOUT NETLIST
# The routed database once it exists, the placed one before. No check builds the layout or the
# synthesized netlist: make signoff runs the checks in a make of their own once the routed database is
# written, so that this choice sees it. Each check writes its own copy of the netlist.
CHECK_DB ?= $(firstword $(wildcard $(BUILD_DIR)/final.odb) $(BUILD_DIR)/3_3_place.odb)
CHECK_STAGE = $(basename $(notdir $(CHECK_DB)))
CHECK_DEF ?= $(BUILD_DIR)/final.def

# $(1) check, $(2) netlist to write
define layout_netlist
	mkdir -p $(dir $(2))
	@test -f $(CHECK_DB) || { echo "FAIL $(1): no layout database $(CHECK_DB)"; exit 1; }
	LAYOUT_DB=$(CHECK_DB) LAYOUT_NETLIST=$(2) $(CHECK_PNR_RUN) scripts/write_netlist.tcl >$(basename $(2)).log 2>&1 \
	    || { tail -n 5 $(basename $(2)).log; echo "FAIL $(1): no netlist written from $(CHECK_DB)"; exit 1; }
endef

# SCAN SHIFT
# Every chain shifts a random pattern of its length plus the margin from scan_in to scan_out.
SCAN_WORK := $(CHECK_BUILD)/scan_sim
SCAN_NETLIST ?= $(SCAN_WORK)/$(CHECK_STAGE).v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SCAN_MARGIN := 64

scan_sim: scripts/scan_sim.py scripts/scan_shift_tb.sv scripts/write_netlist.tcl
	$(call layout_netlist,scan_sim,$(SCAN_WORK)/$(CHECK_STAGE).v)
	printf '%s\n' -DFUNCTIONAL -DWSC_TOP=$(TOP) $(SCAN_NETLIST) scripts/scan_shift_tb.sv $(CHECK_MODELS) >$(SCAN_WORK)/files.f
	python3 scripts/scan_sim.py --chains $(SCAN_CHAINS) $(addprefix --settings ,$(CHECK_SETTINGS)) --netlist $(SCAN_NETLIST) --margin $(SCAN_MARGIN) \
	    --work $(SCAN_WORK) -- $(call netlist_sim,wsc_scan_tb,$(SCAN_WORK)/files.f)

# UNKNOWN CONTROL OUTPUTS
# The bench's workload case in four states on the synthesized netlist and on the layout's, with a
# monitor bound into the top. Each entry is label:netlist.
XPROP_WORK := $(CHECK_BUILD)/xprop_sim
XPROP_RUNS ?= synthesis:$(SYNTH_NETLIST) $(CHECK_STAGE):$(XPROP_WORK)/$(CHECK_STAGE).v
XPROP_TEST := workload

xprop_sim: scripts/xprop_sim.py scripts/xprop_monitor.sv scripts/write_netlist.tcl $(TB_FILES)
	$(call layout_netlist,xprop_sim,$(XPROP_WORK)/$(CHECK_STAGE).v)
	status=0; \
	for run in $(XPROP_RUNS); do \
	    label=$${run%%:*}; netlist=$${run#*:}; work=$(XPROP_WORK)/$$label; mkdir -p $$work; \
	    printf '%s\n' -DFUNCTIONAL -DWSC_TOP=$(TOP) $$netlist $(TB_FILES) scripts/xprop_monitor.sv $(CHECK_MODELS) >$$work/files.f; \
	    python3 scripts/xprop_sim.py --label $$label --netlist $$netlist --design $(DESIGN_JSON) --test $(XPROP_TEST) \
	        --log $$work/simulation.log -- $(call netlist_sim,$(TB_TOP),$$work/files.f) || status=1; \
	done; \
	exit $$status

# RESET CHECKER ON THE NETLISTS
# Sign-off repeats the design file's bench on the netlists, but its bench may not reach inside dut, so it
# cannot carry the reset checker. These runs bind the checker into the synthesized netlist and the layout's
# by the nets that keep the registers' names, and run the design file's runs and the extra runs in four
# states. Each entry is label:netlist.
RESET_WORK := $(CHECK_BUILD)/reset_checks
RESET_NETLISTS ?= synthesis:$(SYNTH_NETLIST) $(CHECK_STAGE):$(RESET_WORK)/$(CHECK_STAGE).v

reset_checks: tb/reset_checks_netlist.py scripts/write_netlist.tcl $(TB_RESET_CHECKER) $(TB_FILES)
	$(if $(findstring $(RESET_WORK)/$(CHECK_STAGE).v,$(RESET_NETLISTS)),$(call layout_netlist,reset_checks,$(RESET_WORK)/$(CHECK_STAGE).v))
	status=0; \
	for run in $(RESET_NETLISTS); do \
	    label=$${run%%:*}; netlist=$${run#*:}; work=$(RESET_WORK)/$$label; mkdir -p $$work; \
	    python3 tb/reset_checks_netlist.py --netlist $$netlist --top $(TOP) --out $$work/bind.sv || { status=1; continue; }; \
	    printf '%s\n' -DFUNCTIONAL $$netlist $(TB_RESET_CHECKER) $$work/bind.sv $(TB_FILES) $(CHECK_MODELS) >$$work/files.f; \
	    echo "reset checks on the $$label netlist $$netlist"; \
	    python3 tb/run_bench.py --design $(DESIGN_JSON) --design-runs $(TB_EXTRA_ARGS) --jobs $(CHECK_THREADS) \
	        --logs $$work/runs -- $(call netlist_sim,$(TB_TOP),$$work/files.f) || status=1; \
	done; \
	exit $$status

# CLOCK FIGURES
# The routed DEF timed in OpenROAD with the SPEF of each corner and the function mode's SDC behind the
# tree. CLOCK_SPEF lists corner and file. The platform has one set of extraction rules, so the flow's
# one SPEF serves both corners. Left empty, the wires are estimated and the check fails. The skew
# schedule is the level's, and the scheduled pins are counted on the macros of the DEF.
CLOCK_DEF ?= $(CHECK_DEF)
CLOCK_SDC := $(SDC_FUNC)
CLOCK_SPEF ?= slow $(BUILD_DIR)/views/$(TOP).spef fast $(BUILD_DIR)/views/$(TOP).spef
CLOCK_WORK := $(CHECK_BUILD)/clock_check

clock_check: scripts/clock_check.tcl scripts/clock_check.py
	mkdir -p $(CLOCK_WORK)
	rm -f $(CLOCK_WORK)/arrivals.txt
	@for file in $(CLOCK_DEF) $(filter-out slow fast,$(CLOCK_SPEF)); do \
	    test -f $$file || { echo "FAIL clock_check: no $$file"; exit 1; }; \
	done
	FLOW_LEVEL=$(LEVEL) BUILD_DIR=$(CLOCK_WORK) PNR_HOOKS=tools/pnr_hooks.tcl CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=$(CLOCK_SDC) \
	    CLOCK_SPEF="$(CLOCK_SPEF)" CLOCK_ARRIVALS=$(CLOCK_WORK)/arrivals.txt \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_check.tcl >$(CLOCK_WORK)/timing.log 2>&1 \
	    || { tail -n 5 $(CLOCK_WORK)/timing.log; echo "FAIL clock_check: the timer stopped (log $(CLOCK_WORK)/timing.log)"; exit 1; }
	python3 scripts/clock_check.py --arrivals $(CLOCK_WORK)/arrivals.txt --log $(CLOCK_WORK)/timing.log --layout $(CLOCK_DEF) \
	    $(addprefix --settings ,$(CHECK_SETTINGS))

# HOLD BUFFERS
# The router names each buffer that hold repair inserts hold<N>, and later steps keep the name. The
# flow's timing report of each mode gives the share that each mode and corner needs. Its last reports
# are of the routed stage, from which the final database is written with the same cells.
HOLD_DEF ?= $(CHECK_DEF)
HOLD_STAGE ?= $(FINAL_STAGE)
HOLD_MODES := func shift
HOLD_BUFFER_NAMES := ^hold[0-9]+$$
HOLD_LIMIT_PCT := 2.0

hold_check: scripts/hold_check.py scripts/check_floorplan.py
	python3 scripts/hold_check.py --def $(HOLD_DEF) $(addprefix --settings ,$(CHECK_SETTINGS)) --floorplan $(BUILD_DIR)/reports/floorplan.txt \
	    --hold-pattern '$(HOLD_BUFFER_NAMES)' --limit-pct $(HOLD_LIMIT_PCT) \
	    $(foreach mode,$(HOLD_MODES),--mode-report $(mode)=$(BUILD_DIR)/reports/$(HOLD_STAGE)_$(mode)_timing.txt)

# SPARE CELLS
# Groups and their make-up, reach from every standard cell to a spare of each function, tied inputs,
# open outputs and the share of standard-cell area, on the routed layout.
# A metal-only change names the spares that it took in SPARE_USED, judged against their sites in the base
# release's floorplan (SPARE_FLOORPLAN); empty, as from release 1.3, every spare must be unused.
SPARE_DEF ?= $(CHECK_DEF)
SPARE_USED ?=
SPARE_FLOORPLAN ?=

spare_check: scripts/check_spares.py
	mkdir -p $(CHECK_BUILD)
	python3 scripts/check_spares.py --def $(SPARE_DEF) $(addprefix --settings ,$(CHECK_SETTINGS)) \
	    $(if $(SPARE_USED),--used $(SPARE_USED) --floorplan $(SPARE_FLOORPLAN)) --report $(CHECK_BUILD)/spare_check.txt

# DECAP
# Decap count and capacitance at the typical corner, beside the clock-tree buffers and the macros. The
# capacitance table is generated from the kit's cell netlists by the circuit simulator.
DECAP_DEF ?= $(CHECK_DEF)
DECAP_TABLE := flow/decap_capacitance.txt
DECAP_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
              $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

decap_report: scripts/decap_report.py $(DECAP_TABLE)
	mkdir -p $(CHECK_BUILD)
	python3 scripts/decap_report.py --def $(DECAP_DEF) --capacitance $(DECAP_TABLE) $(addprefix --lef ,$(DECAP_LEFS)) \
	    --output $(CHECK_BUILD)/decap_report.txt

.PHONY: decap_capacitance
decap_capacitance:
	python3 scripts/decap_capacitance.py --output $(DECAP_TABLE) --work $(CHECK_BUILD)/decap_capacitance

# BASE LAYERS
# A metal-only change must leave every layer below Metal1, and every layer other than Metal1 to TopMetal2
# and their vias, as the base release's layout has it. Each layer of the flattened top is XORed. Release 1.3
# redoes the base layers, so the check is not among the checks of make signoff; it needs LAYER_DIFF_BASE.
LAYER_DIFF_BASE ?=
LAYER_DIFF_NEW ?= $(BUILD_DIR)/final.gds

layer_diff: scripts/gds_layer_diff.py
	@test -n "$(LAYER_DIFF_BASE)" || { echo "FAIL layer_diff: no base GDS (LAYER_DIFF_BASE)"; exit 1; }
	mkdir -p $(CHECK_BUILD)
	$(KLAYOUT) -zz -r scripts/gds_layer_diff.py -rd base=$(LAYER_DIFF_BASE) -rd new=$(LAYER_DIFF_NEW) \
	    -rd top=$(TOP) -rd threads=$(CHECK_THREADS) -rd report=$(CHECK_BUILD)/layer_diff.txt

# CLOCK ROOTS
# The clock-root cells of the routed layout against the floorplan's record of them.
CLOCK_ROOT_DEF ?= $(CHECK_DEF)

clock_root_check: scripts/check_clock_roots.py
	python3 scripts/check_clock_roots.py --design $(BUILD_DIR)/clock_roots.txt --def $(CLOCK_ROOT_DEF)

# HOLD BUFFERS AT THE OUTPUTS
# A figure for the run records: notch outputs behind an inserted hold buffer, in the routed netlist.
PORT_HOLD_PORTS ?= wpg_.*

port_hold_count: scripts/port_hold_count.py
	python3 scripts/port_hold_count.py $(BUILD_DIR)/views/$(TOP).v --ports '$(PORT_HOLD_PORTS)'

# ALL CHECKS
# Every check runs, in a make of its own, and the target fails if any of them does.
CHECK_TARGETS := scan_sim xprop_sim reset_checks clock_check clock_root_check hold_check spare_check decap_report

checks:
	failed=""; \
	for check in $(CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks: $(CHECK_TARGETS)"
