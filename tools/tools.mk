# THREADS
# Every tool runs at this count, so that runs repeat exactly.
THREADS := 8

# COMMANDS
SYNTH := gatesyn
EQUIV := eqcheck
SIM := poppy sim --threads $(THREADS)

# LIBRARIES
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS
$(SYNTH_NETLIST): $(call content,tools/synth.tcl tools/cell_report.py $(SDC_FUNC) $(SDC_BUDGETS) $(DESIGN_FILES) $(DESIGN_JSON))
	test -n "$(DESIGN_FILES)"
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(TOP) $(SYNTH_DIR) $(SDC_FUNC) $(THREADS) \
	    $(addprefix +incdir+,$(DESIGN_INCLUDES)) $(addprefix +sdc+,$(SDC_BUDGETS)) $(DESIGN_FILES) >$(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	python3 tools/cell_report.py $(SYNTH_DIR)/cells.rpt $@ $(SLOW_LIBS) | tee $(SYNTH_DIR)/summary.rpt

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder with every input copied one level below.
EQUIV_CLOCKS := scan_clk
EQUIV_CONSTANTS :=
EQUIV_WALL := 3600

$(EQUIV_DIR)/equivalent: $(SYNTH_NETLIST) $(call content,tools/equiv_job.py)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS) \
	    -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/reference.findings \
	    $(addprefix -I ,$(DESIGN_INCLUDES)) $(DESIGN_FILES) >$(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	python3 tools/equiv_job.py --design $(DESIGN_JSON) --findings $(EQUIV_DIR)/in/reference.findings \
	    --reference in/reference.v --netlist in/netlist.v --stages in/stages \
	    $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --constant ,$(EQUIV_CONSTANTS)) --threads $(THREADS) --wall $(EQUIV_WALL) >$(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml >eqcheck.out 2>&1 \
	    || { tail -n 20 eqcheck.out; exit 1; }
	grep -h "Verdict" $(EQUIV_DIR)/eqcheck.out
	touch $@

# EQUIVALENCE OF THE ROUTED NETLIST
# The netlist written from the routed database against the RTL. Scan is held off by scan_en at 0, and
# the scan outputs, which the RTL ties low, are taken off both designs.
EQUIV_FINAL_DIR := $(BUILD_DIR)/equiv_final
EQUIV_FINAL_NETLIST := $(BUILD_DIR)/final.v
EQUIV_SCAN_CONSTANTS := scan_en=0
EQUIV_SCAN_OUTPUTS := scan_out

.PHONY: equiv_final

equiv_final: $(EQUIV_FINAL_DIR)/equivalent

$(EQUIV_FINAL_DIR)/equivalent: $(EQUIV_FINAL_NETLIST) $(SYNTH_NETLIST) $(call content,tools/equiv_job.py tools/remove_ports.py)
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS) \
	    $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	    -o $(EQUIV_FINAL_DIR)/in/reference.v --findings $(EQUIV_FINAL_DIR)/in/reference.findings \
	    $(addprefix -I ,$(DESIGN_INCLUDES)) $(DESIGN_FILES) >$(EQUIV_FINAL_DIR)/reference.log 2>&1 \
	    || { tail -n 20 $(EQUIV_FINAL_DIR)/reference.log; exit 1; }
	python3 tools/remove_ports.py $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS)) $(EQUIV_FINAL_NETLIST) \
	    >$(EQUIV_FINAL_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_FINAL_DIR)/in/stages
	python3 tools/equiv_job.py --design $(DESIGN_JSON) --findings $(EQUIV_FINAL_DIR)/in/reference.findings \
	    --reference in/reference.v --netlist in/netlist.v --stages in/stages \
	    $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --constant ,$(EQUIV_SCAN_CONSTANTS)) --threads $(THREADS) --wall $(EQUIV_WALL) \
	    >$(EQUIV_FINAL_DIR)/job.yaml
	cd $$(realpath $(EQUIV_FINAL_DIR)) && $(EQUIV) --config job.yaml >eqcheck.out 2>&1 \
	    || { tail -n 20 eqcheck.out; exit 1; }
	grep -h "Verdict" $(EQUIV_FINAL_DIR)/eqcheck.out
	touch $@
