# FOUR-STATE BENCH RUNS
# poppy starts every register and memory unknown, so these runs show a control output that reset
# leaves unknown. The bench settings come from tb/bench.mk, which must be included first.
POPPY_SIM := poppy sim
POPPY_THREADS := 1
POPPY_SEED := 1
POPPY_FLAGS := --top $(TB_TOP) --seed $(POPPY_SEED) --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) \
               --timescale 1ns/1ps

.PHONY: sim-four-state

$(TB_BUILD)/poppy/files.f: $(DESIGN_JSON) $(TB_FILES) $(TB_CHECKS) $(TB_DESIGN_FILES)
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL $(TB_CHECK_DEFINES) $(addprefix +incdir+,$(TB_DESIGN_INCLUDES)) $(TB_DESIGN_FILES) \
	    $(TB_CHECKS) $(TB_FILES) $(TB_MODELS) >$@

sim-four-state: $(TB_BUILD)/poppy/files.f
	python3 tb/run_bench.py --design $(DESIGN_JSON) --design-runs --jobs $(TB_JOBS) \
	    --logs $(TB_BUILD)/poppy/runs -- $(POPPY_SIM) -f $< $(POPPY_FLAGS)

# FOUR-STATE RUN OF ANY BENCH
# $(1) is the top, $(2) the file list.
four_state_sim = $(POPPY_SIM) -f $(2) --top $(1) --seed $(POPPY_SEED) --threads $(POPPY_THREADS) \
                 --build-threads $(POPPY_THREADS) --timescale 1ns/1ps
