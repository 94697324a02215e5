# TESTBENCH
TB_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(DESIGN_JSON))
TB_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
TB_JOBS := 4

# The reset and swap checkers reach inside dut, which sign-off's bench may not do, so the design file leaves
# them out and every bench build here binds them into the level's top. The swap checker names RTL signals
# and is not bound into the netlists.
TB_RESET_CHECKER := tb/wsc_reset_checks.sv
TB_SWAP_CHECKER := tb/wsc_swap_checks.sv
TB_CHECKS := $(TB_RESET_CHECKER) tb/wsc_reset_checks_rtl.sv $(TB_SWAP_CHECKER) tb/wsc_swap_checks_rtl.sv
TB_CHECK_DEFINES := -DWSC_TOP=$(TOP)

TB_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_MODELS := $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
             $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

TB_DESIGN_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) files)
TB_DESIGN_INCLUDES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) inc)

# The kit's models run as they are. FUNCTIONAL selects the SRAM model without timing checks.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   -DFUNCTIONAL --x-initial unique --x-assign unique --top-module $(TB_TOP) -j $(TB_JOBS)

.PHONY: sim

define tb_verilate
	rm -rf $(1)
	mkdir -p $(1)
	verilator $(VERILATOR_FLAGS) $(TB_CHECK_DEFINES) $(2) --Mdir $(1)/obj $(addprefix -I,$(TB_DESIGN_INCLUDES)) \
	    $(TB_DESIGN_FILES) $(TB_CHECKS) $(TB_FILES) $(TB_MODELS) >$(1)/build.log 2>&1 \
	    || { grep -m 20 "%Error" $(1)/build.log; exit 1; }
endef

$(TB_BUILD)/verilator/obj/V$(TB_TOP): $(DESIGN_JSON) $(TB_FILES) $(TB_CHECKS) $(TB_DESIGN_FILES)
	$(call tb_verilate,$(TB_BUILD)/verilator,)

# The elaborated design, which the mutants of chosen lines compare with the unchanged one's
$(TB_BUILD)/elaborated/V$(TB_TOP).tree.json: $(DESIGN_JSON) $(TB_FILES) $(TB_CHECKS) $(TB_DESIGN_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator $(filter-out --binary -j $(TB_JOBS),$(VERILATOR_FLAGS)) $(TB_CHECK_DEFINES) --json-only --Mdir $(@D) \
	    $(addprefix -I,$(TB_DESIGN_INCLUDES)) $(TB_DESIGN_FILES) $(TB_CHECKS) $(TB_FILES) $(TB_MODELS) >$(@D)/build.log 2>&1 \
	    || { grep -m 20 "%Error" $(@D)/build.log; exit 1; }

sim: $(TB_BUILD)/verilator/obj/V$(TB_TOP)
	python3 tb/run_bench.py --design $(DESIGN_JSON) --design-runs --jobs $(TB_JOBS) \
	    --logs $(TB_BUILD)/verilator/runs -- $<

# CASES OUTSIDE SIGN-OFF'S RUNS
# design.json leaves out config_change, which serves the mutants of the lanes' configuration gate, and
# pass_end_reset, whose core resets must land in windows of one and two cycles that the RTL's pass gives.
# They run on the RTL at the period of design.json's first clock. The design files have no room under
# sign-off's limit of twelve runs, so the reset cases of release 1.6 run here too (shadow_incomplete,
# joint_reset_pass, cut_commands, core_reset_rd_stopped and the read-channel ones), the one across the core_clk cycle with the
# checker's demand that its falls hit every eighth of the cycle.
.PHONY: sim-extra

TB_PHASE_RUN := +test=read_reset_phase +fall_phases=8

ifeq ($(TOP),wsc_top_l2)

# The two-lane level's cases are in tests/cases_l2, beside the two lanes2 cases of tests/cases, which the
# build of wsc_top with two lanes ran before this level existed. The level's core_reset_run places its reset
# by the plan's pipeline latencies, as the four-lane one does, and the design file's twelve runs are
# sign-off's, so it runs here.
TB_EXTRA_CASES := config_change idle core_reset_run pass_end_reset shadow_incomplete joint_reset_pass \
                  cut_commands read_reset_fifo core_reset_rd_stopped
TB_EXTRA_RUNS := +test=lanes2_8x +test=lanes2_16x

TB_EXTRA_ARGS := $(foreach case,$(TB_EXTRA_CASES),--run '+cases=tests/cases_l2 +test=$(case)') \
                 --run '+cases=tests/cases_l2 $(TB_PHASE_RUN)' $(addprefix --run ,$(TB_EXTRA_RUNS))

else

TB_EXTRA_RUNS := +test=config_change +test=pass_end_reset +test=shadow_incomplete +test=joint_reset_pass \
                 +test=cut_commands +test=read_reset_fifo +test=core_reset_rd_stopped
TB_EXTRA_ARGS := $(addprefix --run ,$(TB_EXTRA_RUNS)) --run '$(TB_PHASE_RUN)'

endif

sim-extra: $(TB_BUILD)/verilator/obj/V$(TB_TOP)
	python3 tb/run_bench.py --design $(DESIGN_JSON) $(TB_EXTRA_ARGS) --jobs $(TB_JOBS) \
	    --logs $(TB_BUILD)/verilator/extra_runs -- $<

# SWAP UNDER A RESET OF ONE SIDE
# A testbench of its own drives the level's top and places a write-clock or core reset 1 ns before or
# after the edges that cross and take a swap, which it finds inside dut. Every run ends with the swap
# taken whole or not at all, as STATUS and the table port show it, and the checkers are bound. short_gaps
# places no reset and holds a swap pending through a write whose gaps are one to three cycles long.
SWAP_TB_TOP := wsc_swap_reset_tb
SWAP_TB_FILES := tb/wsc_swap_reset_tb.sv
SWAP_BUILD := $(TB_BUILD)/swap_reset
SWAP_RUNS := write_reset_after_request write_reset_before_request write_reset_before_take \
             core_reset_after_strobe core_reset_before_strobe core_reset_before_load short_gaps
SWAP_VERILATOR_FLAGS := $(filter-out --top-module $(TB_TOP),$(VERILATOR_FLAGS)) --top-module $(SWAP_TB_TOP)

.PHONY: sim-swap-reset

$(SWAP_BUILD)/obj/V$(SWAP_TB_TOP): $(DESIGN_JSON) $(SWAP_TB_FILES) $(TB_CHECKS) $(TB_DESIGN_FILES)
	rm -rf $(SWAP_BUILD)
	mkdir -p $(SWAP_BUILD)
	verilator $(SWAP_VERILATOR_FLAGS) $(TB_CHECK_DEFINES) --Mdir $(SWAP_BUILD)/obj $(addprefix -I,$(TB_DESIGN_INCLUDES)) \
	    $(TB_DESIGN_FILES) $(TB_CHECKS) $(SWAP_TB_FILES) $(TB_MODELS) >$(SWAP_BUILD)/build.log 2>&1 \
	    || { grep -m 20 "%Error" $(SWAP_BUILD)/build.log; exit 1; }

sim-swap-reset: $(SWAP_BUILD)/obj/V$(SWAP_TB_TOP)
	python3 tb/run_bench.py --design $(DESIGN_JSON) $(addprefix --run +test=,$(SWAP_RUNS)) --jobs $(TB_JOBS) \
	    --logs $(SWAP_BUILD)/runs -- $<

# TWO-LANE LEVEL
# make sim2 runs the two-lane level's bench runs and its extra runs, from any level.
.PHONY: sim2

sim2:
	$(MAKE) LEVEL=wsc_top_l2 sim sim-extra

# MUTANTS OF CHOSEN LINES
# Sign-off draws its own mutants. Each list names mutants of given lines, each built in a folder of its
# own: tb/line_mutants.json those of STATUS bit 7, tb/power_mutants.json those of release 1.3's power
# changes, tb/shadow_mutants.json those of release 1.6's shadow-incomplete flag, tb/reset_mutants.json those
# of release 1.6's read-channel reset. The bench must pass unchanged and end every mutant as its list
# expects. Every list runs and writes its own report, even after one has failed, and the target then fails.
# A level whose cases are not the bench's default names its folder in LINE_MUTANT_CASES.
LINE_MUTANTS := tb/line_mutants.json tb/power_mutants.json tb/shadow_mutants.json tb/reset_mutants.json
LINE_MUTANT_CASES ?=

.PHONY: line_mutants
line_mutants: tb/line_mutants.py $(LINE_MUTANTS)
	status=0; \
	for list in $(LINE_MUTANTS); do \
	    name=$$(basename $$list .json); \
	    python3 tb/line_mutants.py --mutants $$list --design $(DESIGN_JSON) --work $(TB_BUILD)/$$name \
	        --level $(TOP) $(addprefix --cases ,$(LINE_MUTANT_CASES)) \
	        --make "$(MAKE)" --jobs 2 --build-jobs $(TB_JOBS) --report $(TB_BUILD)/$$name.txt || status=1; \
	done; \
	exit $$status

# CLOCK GATE CHECKS
# tb/wsc_gate_checks.sv binds into every wsc_clock_gate. Sign-off takes no bind in a bench, and the
# wrapper exists in the RTL only, not in the flat netlists on which sign-off repeats the bench. The
# target runs the bench's runs on the RTL with the checker bound, and then the wrapper alone under
# random enables, since the bench holds scan_en low.
GATE_CHECKS := tb/wsc_gate_checks.sv
GATE_TB_TOP := wsc_clock_gate_tb
GATE_TB_FILES := tb/wsc_clock_gate_tb.sv
GATE_TB_RUNS := +seed=1 +seed=2 +seed=3 +seed=4
GATE_BUILD := $(TB_BUILD)/clock_gates
GATE_DESIGN_FILES = $(filter %/wsc_clock_gate.sv,$(TB_DESIGN_FILES))

.PHONY: sim-clock-gates

$(GATE_BUILD)/bench.f: $(DESIGN_JSON) $(TB_FILES) $(TB_CHECKS) $(TB_DESIGN_FILES) $(GATE_CHECKS)
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL $(TB_CHECK_DEFINES) $(addprefix +incdir+,$(TB_DESIGN_INCLUDES)) $(TB_DESIGN_FILES) \
	    $(GATE_CHECKS) $(TB_CHECKS) $(TB_FILES) $(TB_MODELS) >$@

$(GATE_BUILD)/wrapper.f: $(DESIGN_JSON) $(GATE_DESIGN_FILES) $(GATE_CHECKS) $(GATE_TB_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(GATE_DESIGN_FILES) $(GATE_CHECKS) $(GATE_TB_FILES) $(TB_MODELS) >$@

sim-clock-gates: $(GATE_BUILD)/bench.f $(GATE_BUILD)/wrapper.f
	status=0; \
	python3 tb/run_bench.py --design $(DESIGN_JSON) --design-runs --jobs $(TB_JOBS) \
	    --logs $(GATE_BUILD)/bench_runs -- $(call four_state_sim,$(TB_TOP),$(GATE_BUILD)/bench.f) || status=1; \
	python3 tb/run_bench.py $(addprefix --run ,$(GATE_TB_RUNS)) --jobs $(TB_JOBS) \
	    --logs $(GATE_BUILD)/wrapper_runs -- $(call four_state_sim,$(GATE_TB_TOP),$(GATE_BUILD)/wrapper.f) || status=1; \
	exit $$status
