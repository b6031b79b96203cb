# PHYSICAL FLOW THROUGH PLACEMENT

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST      ?= build/synth/rze.v
FLOW_SDC     ?= constraints/func.sdc
PNR_DIR      ?= build/pnr
PYTHON       ?= python3
OPENROAD     ?= openroad

# CI places through global placement and checks that database.
EQ_NETLIST  = $(PNR_DIR)/5_global_place.v
EARLY_INPUT = $(PNR_DIR)/5_global_place.def
CHECK_DEF  ?= $(PNR_DIR)/5_global_place.def

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) \
          FLOW_SDC=$(FLOW_SDC) PYTHON=$(PYTHON)

# Each stage runs in a session of its own, reads the database of the stage
# before it and leaves a database and a DEF, so that any stage can be rerun.
define run_stage
	@mkdir -p $(PNR_DIR)
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@echo "$(1): log in $(PNR_DIR)/$(1).log"
	@$(PNR_ENV) $(PNR) flow/$(2) > $(PNR_DIR)/$(1).log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/$(1).log; exit 1; }
endef

# A stage reruns when the content of its inputs changes. Its stamp holds the
# md5 of its own inputs and the stamp of the stage before it, and is rewritten
# only when that text changes.
STAGE_DEPS = flow/settings.tcl $(FLOW_SDC)

$(PNR_DIR)/1_floorplan.md5: $(NETLIST) FORCE
	$(call content_stamp,flow/floorplan.tcl flow/outline.tcl $(NETLIST) $(STAGE_DEPS),)

$(PNR_DIR)/2_pins.md5: $(PNR_DIR)/1_floorplan.md5 FORCE
	$(call content_stamp,$< flow/pin_plan.csv flow/pin_plan.py flow/pins.tcl flow/settings.tcl,)

$(PNR_DIR)/3_pdn.md5: $(PNR_DIR)/2_pins.md5 FORCE
	$(call content_stamp,$< flow/pdn.tcl flow/settings.tcl,)

$(PNR_DIR)/4_scan.md5: $(PNR_DIR)/3_pdn.md5 FORCE
	$(call content_stamp,$< flow/scan_swap.tcl flow/settings.tcl,)

$(PNR_DIR)/5_global_place.md5: $(PNR_DIR)/4_scan.md5 FORCE
	$(call content_stamp,$< flow/global_place.tcl flow/scan_chains.py design.json $(STAGE_DEPS),)

$(PNR_DIR)/6_place.md5: $(PNR_DIR)/5_global_place.md5 FORCE
	$(call content_stamp,$< flow/place.tcl $(STAGE_DEPS),)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.md5
	$(call run_stage,1_floorplan,floorplan.tcl)

$(PNR_DIR)/pin_plan.tcl: $(PNR_DIR)/2_pins.md5
	@mkdir -p $(PNR_DIR)
	$(PYTHON) flow/pin_plan.py --plan flow/pin_plan.csv --tcl $@

$(PNR_DIR)/2_pins.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/pin_plan.tcl $(PNR_DIR)/2_pins.md5
	$(call run_stage,2_pins,pins.tcl)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_pins.odb $(PNR_DIR)/3_pdn.md5
	$(call run_stage,3_pdn,pdn.tcl)

$(PNR_DIR)/4_scan.odb: $(PNR_DIR)/3_pdn.odb $(PNR_DIR)/4_scan.md5
	$(call run_stage,4_scan,scan_swap.tcl)

# The chains keep synchronizers whole, which scan_chains.py finds in the RTL.
$(PNR_DIR)/5_global_place.odb: $(PNR_DIR)/4_scan.odb $(PNR_DIR)/5_global_place.md5
	$(call run_stage,5_global_place,global_place.tcl)

$(PNR_DIR)/6_place.odb: $(PNR_DIR)/5_global_place.odb $(PNR_DIR)/6_place.md5
	$(call run_stage,6_place,place.tcl)

.PHONY: outline pin-plan floorplan pins pdn scan global-place place place-ci pnr \
        check-floorplan check-floorplan-faults congestion layout-image

# Run once at RTL freeze: both files are committed.
outline: $(NETLIST)
	$(PYTHON) flow/outline.py --netlist $(NETLIST) --output flow/outline.tcl \
	  --lef $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeram_256x64.lef
	$(PYTHON) flow/pin_plan.py --outline flow/outline.tcl --plan flow/pin_plan.csv

pin-plan:
	$(PYTHON) flow/pin_plan.py --outline flow/outline.tcl --plan flow/pin_plan.csv

floorplan: $(PNR_DIR)/1_floorplan.odb
pins: $(PNR_DIR)/2_pins.odb
pdn: $(PNR_DIR)/3_pdn.odb
scan: $(PNR_DIR)/4_scan.odb
global-place: $(PNR_DIR)/5_global_place.odb
place: $(PNR_DIR)/6_place.odb $(PNR_DIR)/6_place_mbist.figures

# The placed design is timed in mbist too, with the BIST select held.
$(PNR_DIR)/6_place_mbist.figures: $(PNR_DIR)/6_place.odb flow/report_mode.tcl constraints/mbist.sdc
	@echo "6_place_mbist: log in $(PNR_DIR)/6_place_mbist.log"
	@MODE=mbist $(PNR_ENV) $(PNR) flow/report_mode.tcl > $(PNR_DIR)/6_place_mbist.log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/6_place_mbist.log; exit 1; }
	@cat $@

# A trial global route, only to judge congestion.
congestion: $(PNR_DIR)/6_place.odb
	$(call run_stage,7_route_estimate,route_estimate.tcl)
	@grep -A12 'GRT-0096' $(PNR_DIR)/7_route_estimate.log

CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	      $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	      $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	--outline flow/outline.tcl --pin-plan flow/pin_plan.csv
FLOW_SCRIPTS = $(wildcard flow/*.tcl)

place-ci: $(PNR_DIR)/5_global_place.odb

check-floorplan: $(CHECK_DEF)
	$(CHECK_FLOORPLAN) --settings $(FLOW_SCRIPTS) --def $(CHECK_DEF)

# Each fault of the case file must make the check fail.
check-floorplan-faults: $(CHECK_DEF)
	$(PYTHON) flow/floorplan_faults.py --faults tests/cases/floorplan_faults.json \
	  --def $(CHECK_DEF) --settings $(FLOW_SCRIPTS) --work $(PNR_DIR)/faults -- $(CHECK_FLOORPLAN)

$(PNR_DIR)/5_global_place.def $(PNR_DIR)/5_global_place.v: $(PNR_DIR)/5_global_place.odb
$(PNR_DIR)/6_place.def: $(PNR_DIR)/6_place.odb

pnr: $(PNR_DIR)/6_place.odb
	$(CHECK_FLOORPLAN) --settings $(FLOW_SCRIPTS) --def $(PNR_DIR)/6_place.def

LAYOUT_DEF ?= $(PNR_DIR)/6_place.def

layout-image: $(LAYOUT_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(LAYOUT_DEF) \
	  LAYOUT_IMAGE=doc/layout.png $(OPENROAD) -no_init -exit flow/layout_image.tcl
