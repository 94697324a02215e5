FLOW_DESIGN ?= wsc_top
FLOW_BUILD ?= build/$(FLOW_DESIGN)
FLOW_NETLIST ?= $(FLOW_BUILD)/synth/$(FLOW_DESIGN).v
FLOW_SDC ?= constraints/func.sdc
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_REPORTS = $(FLOW_BUILD)/reports
FLOW_COMMON = flow/settings.tcl flow/libraries.tcl flow/constraints.tcl flow/offsets.sdc
FLOW_ENV = BUILD_DIR=$(FLOW_BUILD) DESIGN_NETLIST=$(FLOW_NETLIST) FUNC_SDC=$(FLOW_SDC)
OPENROAD ?= openroad

.PHONY: floorplan pdn place place_report place_route_estimate place_image check_floorplan

floorplan: $(FLOW_BUILD)/2_3_pdn.odb
pdn: $(FLOW_BUILD)/2_3_pdn.odb
place: $(FLOW_BUILD)/3_3_place.odb
place_report: $(FLOW_REPORTS)/3_3_place_timing.txt
place_route_estimate: $(FLOW_REPORTS)/3_3_place_routed_timing.txt
place_image: $(FLOW_REPORTS)/placed.png

# FLOORPLAN
$(FLOW_BUILD)/2_1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_SDC)
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_2_scan.odb: flow/scan_replace.tcl $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/2_2_scan.log flow/scan_replace.tcl

$(FLOW_BUILD)/2_3_pdn.odb: flow/pdn.tcl $(FLOW_BUILD)/2_2_scan.odb $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/2_3_pdn.log flow/pdn.tcl

# PLACEMENT
$(FLOW_BUILD)/3_1_global_place.odb: flow/global_place.tcl $(FLOW_BUILD)/2_3_pdn.odb $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/3_1_global_place.log flow/global_place.tcl

$(FLOW_BUILD)/3_2_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_BUILD)/3_1_global_place.odb $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/3_2_scan_stitch.log flow/scan_stitch.tcl

$(FLOW_BUILD)/3_3_place.odb: flow/place.tcl $(FLOW_BUILD)/3_2_scan_stitch.odb $(FLOW_COMMON)
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/3_3_place.log flow/place.tcl

$(FLOW_REPORTS)/3_3_place_timing.txt: flow/report.tcl $(FLOW_BUILD)/3_3_place.odb $(FLOW_COMMON)
	$(FLOW_ENV) STAGE=3_3_place $(PNR_RUN) -log $(FLOW_LOGS)/3_3_place_report.log flow/report.tcl

$(FLOW_REPORTS)/3_3_place_routed_timing.txt: flow/report.tcl $(FLOW_BUILD)/3_3_place.odb $(FLOW_COMMON)
	$(FLOW_ENV) STAGE=3_3_place ROUTE_ESTIMATE=1 $(PNR_RUN) -log $(FLOW_LOGS)/3_3_place_route_estimate.log flow/report.tcl

# PICTURES AND CHECKS
$(FLOW_REPORTS)/placed.png: scripts/layout_image.tcl $(FLOW_BUILD)/3_3_place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/3_3_place.def LAYOUT_IMAGE=$@ \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl > $(FLOW_LOGS)/placed_image.log

check_floorplan: $(FLOW_BUILD)/3_3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/3_3_place.def \
	    --chains $(FLOW_BUILD)/scan_chains.txt --floorplan $(FLOW_REPORTS)/floorplan.txt
