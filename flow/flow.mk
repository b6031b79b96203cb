# PHYSICAL FLOW

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST      ?= $(SYNTH_NETLIST)
FLOW_SDC     ?= $(SDC_FUNC)
PNR_DIR      ?= $(BUILD)/pnr
PYTHON       ?= python3
OPENROAD     ?= openroad
KLAYOUT      ?= klayout
# The ECO reads the parasitics of the last sign-off run when this names their
# folder, and extracts its own otherwise.
ECO_SPEF_DIR ?=

# CI places through global placement and checks that database.
EQ_NETLIST  = $(PNR_DIR)/5_global_place.v
EARLY_INPUT = $(PNR_DIR)/5_global_place.def
CHECK_DEF  ?= $(PNR_DIR)/5_global_place.def

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) \
          FLOW_SDC=$(FLOW_SDC) PYTHON=$(PYTHON) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
          TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SDC_DIR=$(SDC_DIR) GRADE_TCL=$(GRADE_TCL)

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
# only when that text changes. The bench's files and settings in design.json
# reach no stage.
STAGE_DEPS = flow/settings.tcl $(FLOW_SDC) $(GRADE_TCL)

$(PNR_DIR)/1_floorplan.md5: $(NETLIST) FORCE
	$(call content_stamp,flow/floorplan.tcl flow/outline.tcl $(NETLIST) $(STAGE_DEPS),)

$(PNR_DIR)/2_pins.md5: $(PNR_DIR)/1_floorplan.md5 FORCE
	$(call content_stamp,$< flow/pin_plan.csv flow/pin_plan.py flow/pins.tcl flow/settings.tcl,)

$(PNR_DIR)/3_pdn.md5: $(PNR_DIR)/2_pins.md5 FORCE
	$(call content_stamp,$< flow/pdn.tcl flow/settings.tcl,)

$(PNR_DIR)/4_scan.md5: $(PNR_DIR)/3_pdn.md5 FORCE
	$(call content_stamp,$< flow/scan_swap.tcl flow/settings.tcl,)

$(PNR_DIR)/5_global_place.md5: $(PNR_DIR)/4_scan.md5 FORCE
	$(call content_stamp,$< flow/global_place.tcl flow/scan_chains.py $(RTL_FILES) $(STAGE_DEPS),$(TOP) $(RTL_FILES))

$(PNR_DIR)/6_place.md5: $(PNR_DIR)/5_global_place.md5 FORCE
	$(call content_stamp,$< flow/place.tcl $(STAGE_DEPS),)

# Stages after the tree read the shift constraints too, for its hold repair.
$(PNR_DIR)/7_cts.md5: $(PNR_DIR)/6_place.md5 FORCE
	$(call content_stamp,$< flow/cts.tcl $(SDC_SHIFT) $(STAGE_DEPS),)

$(PNR_DIR)/8_route.md5: $(PNR_DIR)/7_cts.md5 FORCE
	$(call content_stamp,$< flow/route.tcl $(STAGE_DEPS),)

$(PNR_DIR)/9_eco.md5: $(PNR_DIR)/8_route.md5 FORCE
	$(call content_stamp,$< flow/eco.tcl $(SDC_SHIFT) $(STAGE_DEPS) $(wildcard $(ECO_SPEF_DIR)/*.spef),$(ECO_SPEF_DIR))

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

$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/6_place.odb $(PNR_DIR)/7_cts.md5
	$(call run_stage,7_cts,cts.tcl)

$(PNR_DIR)/8_route.odb: $(PNR_DIR)/7_cts.odb $(PNR_DIR)/8_route.md5
	$(call run_stage,8_route,route.tcl)

# A round mends one mode after the other and routes again, which can move the
# first mode's slack, so rounds repeat until one finds nothing to mend.
ECO_ROUNDS := 1 2 3

$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/8_route.odb $(PNR_DIR)/9_eco.md5
	@rm -f $(PNR_DIR)/9_eco_*.figures
	@for round in $(ECO_ROUNDS); do \
	  echo "9_eco round $$round: log in $(PNR_DIR)/9_eco_$$round.log"; \
	  ECO_ROUND=$$round $(PNR_ENV) $(PNR) flow/eco.tcl > $(PNR_DIR)/9_eco_$$round.log 2>&1 || \
	    { tail -n 40 $(PNR_DIR)/9_eco_$$round.log; exit 1; }; \
	  grep -q '^eco_changed_cells 0$$' $(PNR_DIR)/9_eco_$$round.figures && break; \
	done
	@for figures in $(PNR_DIR)/9_eco_[0-9].figures; do \
	  sed "s/^/round$$(basename $$figures .figures | cut -d_ -f3) /" $$figures; \
	done > $(PNR_DIR)/9_eco.figures

.PHONY: outline pin-plan floorplan pins pdn scan global-place place place-ci pnr \
        check-floorplan check-floorplan-faults congestion layout-image cts route eco views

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

cts: $(PNR_DIR)/7_cts.modes
route: $(PNR_DIR)/8_route.modes
eco: $(PNR_DIR)/9_eco.modes

# The placed design is timed in mbist too, with the BIST select held.
$(PNR_DIR)/6_place_mbist.figures: $(PNR_DIR)/6_place.odb flow/report_mode.tcl $(SDC_MBIST)
	@echo "6_place_mbist: log in $(PNR_DIR)/6_place_mbist.log"
	@STAGE=6_place MODE=mbist $(PNR_ENV) $(PNR) flow/report_mode.tcl > $(PNR_DIR)/6_place_mbist.log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/6_place_mbist.log; exit 1; }
	@cat $@

# From the tree on, every mode of a stage is timed, each in a session of its
# own, because one mode's constraints replace another's.
MODES := func mbist shift

$(PNR_DIR)/%.modes: $(PNR_DIR)/%.odb flow/report_mode.tcl $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc)
	@for mode in $(MODES); do \
	  echo "$*_$$mode: log in $(PNR_DIR)/$*_$$mode.log"; \
	  STAGE=$* MODE=$$mode $(PNR_ENV) $(PNR) flow/report_mode.tcl > $(PNR_DIR)/$*_$$mode.log 2>&1 || \
	    { tail -n 40 $(PNR_DIR)/$*_$$mode.log; exit 1; }; \
	done
	@for mode in $(MODES); do sed "s/^/$$mode /" $(PNR_DIR)/$*_$$mode.figures; done > $@
	@cat $(PNR_DIR)/$*.figures $@

# A trial global route, only to judge congestion.
congestion: $(PNR_DIR)/6_place.odb
	$(call run_stage,7_route_estimate,route_estimate.tcl)
	@grep -A12 'GRT-0096' $(PNR_DIR)/7_route_estimate.log

# Endpoints under a setup slack, counted by unit, and the worst paths, for a
# run record. UNITS_SDC_DIR times a stage against another grade's constraints.
UNITS_STAGE ?= 6_place
UNITS_SLACK_PS ?= 0
UNITS_SDC_DIR ?= $(SDC_DIR)

.PHONY: endpoint-units
endpoint-units: $(PNR_DIR)/$(UNITS_STAGE).odb
	@STAGE=$(UNITS_STAGE) MODE=func SLACK_PS=$(UNITS_SLACK_PS) $(PNR_ENV) SDC_DIR=$(UNITS_SDC_DIR) \
	  $(PNR) flow/endpoint_units.tcl > $(PNR_DIR)/$(UNITS_STAGE)_units.log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/$(UNITS_STAGE)_units.log; exit 1; }
	@sed -n '/^endpoints with/,/^wrote/p' $(PNR_DIR)/$(UNITS_STAGE)_units.log | grep -v '^wrote'

CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --design $(DESIGN) \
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

# HAND-OFF VIEWS
# The sign-off reads the final DEF, netlist and GDS of the layout folder. The
# hand-off views are made from them in a folder of their own.
FINAL := $(PNR_DIR)/final
VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEWS_DIR)/$(mode).sdc)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) \
              $(VIEWS_DIR)/README.rst

views: $(VIEW_FILES)

$(FINAL).def $(FINAL).v $(FINAL).lef $(FINAL).spef &: $(PNR_DIR)/9_eco.odb flow/views.tcl
	$(call run_stage,views,views.tcl)

# The layout is streamed with the platform's layer map, with the cells'
# layouts merged in and the macros left as empty cells.
$(FINAL).gds: $(FINAL).def flow/stream_gds.py
	@echo "gds: log in $(PNR_DIR)/gds.log"
	@$(KLAYOUT) -zz -r flow/stream_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(FINAL).def \
	  -rd gds_file=$@ > $(PNR_DIR)/gds.log 2>&1 || { tail -n 40 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/$(TOP).gds: $(FINAL).gds flow/views_gds.py
	@mkdir -p $(@D) $(PNR_DIR)/views
	@echo "hand-off gds: log in $(PNR_DIR)/views/gds.log"
	@$(KLAYOUT) -zz -r flow/views_gds.py -rd platform=$(PLATFORM_DIR) -rd signoff_gds=$(FINAL).gds \
	  -rd gds_file=$@ > $(PNR_DIR)/views/gds.log 2>&1 || { tail -n 40 $(PNR_DIR)/views/gds.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/$(TOP).lef: $(FINAL).lef flow/abstract_lef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/abstract_lef.py --input $(FINAL).lef --output $@

# The router's own extraction gave about 10% more capacitance than sign-off's
# on this layout, so the hand-off parasitics come from OpenROAD's, run on the
# final DEF as sign-off runs it. The netlist is written in the same session.
$(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) &: $(FINAL).def flow/views_spef.tcl flow/settings.tcl
	@mkdir -p $(@D) $(PNR_DIR)/views
	@echo "hand-off netlist and parasitics: log in $(PNR_DIR)/views/spef.log"
	@$(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -no_init -no_splash -exit flow/views_spef.tcl \
	  > $(PNR_DIR)/views/spef.log 2>&1 || { tail -n 40 $(PNR_DIR)/views/spef.log; exit 1; }

# The stand-alone constraints hold what the sign-off helper gives on the
# hand-off netlist and parasitics, so that a timer reads them without it. A
# mode's file may source another of its folder.
$(VIEW_SDCS): $(VIEWS_DIR)/%.sdc: $(SDC_DIR)/%.sdc $(wildcard $(SDC_DIR)/*.sdc) /opt/signoff/sdc.tcl \
                                  $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_ss.spef flow/views_sdc.tcl flow/settings.tcl
	@mkdir -p $(PNR_DIR)/views
	@echo "stand-alone sdc $*: log in $(PNR_DIR)/views/sdc_$*.log"
	@VIEW_MODE=$* VIEWS_DIR=$(VIEWS_DIR) $(PNR_ENV) $(PNR) flow/views_sdc.tcl \
	  > $(PNR_DIR)/views/sdc_$*.log 2>&1 || { tail -n 40 $(PNR_DIR)/views/sdc_$*.log; exit 1; }

$(VIEWS_DIR)/README.rst: flow/views.rst
	@mkdir -p $(@D)
	cp $< $@

# Each timing view is written in a session that loads its corner alone, from
# its mode's constraints without the port drivers, which the level above sets
# for itself.
$(PNR_DIR)/views/%.sdc: $(SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
settings_corner = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast))

$(VIEWS_DIR)/$(TOP)_%.lib: $(PNR_DIR)/9_eco.odb $(VIEW_SPEFS) $(foreach mode,$(VIEW_MODES),$(PNR_DIR)/views/$(mode).sdc) \
                           flow/timing_view.tcl flow/settings.tcl
	@echo "timing view $*: log in $(PNR_DIR)/views/$*.log"
	@VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  CORNERS=$(call settings_corner,$(call view_corner,$*)) VIEW_SDC=$(PNR_DIR)/views/$(call view_mode,$*).sdc \
	  VIEWS_DIR=$(VIEWS_DIR) $(PNR_ENV) $(PNR) flow/timing_view.tcl \
	  > $(PNR_DIR)/views/$*.log 2>&1 || { tail -n 40 $(PNR_DIR)/views/$*.log; exit 1; }

# Each timing view's arcs against the block's own paths at its ports, which
# the same session reported
VIEW_COMPARE_PORTS := in_data[0] in_valid out_ready in_ready out_data[0] out_valid \
                      ring_in_data[0] ring_in_valid ring_out_data[0] ring_out_valid scan_in[0] scan_out[0]

.PHONY: views-compare
views-compare: $(VIEW_LIBS)
	@for view in $(patsubst $(TOP)_%.lib,%,$(notdir $(VIEW_LIBS))); do \
	  $(PYTHON) flow/compare_views.py --liberty $(VIEWS_DIR)/$(TOP)_$$view.lib --ports $(PNR_DIR)/views/$$view.ports \
	    --sdc $(PNR_DIR)/views/$${view%_*}.sdc --show $(foreach port,$(VIEW_COMPARE_PORTS),'$(port)') || exit 1; \
	done

LAYOUT_DEF ?= $(PNR_DIR)/6_place.def

layout-image: $(LAYOUT_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(LAYOUT_DEF) \
	  LAYOUT_IMAGE=doc/layout.png $(OPENROAD) -no_init -exit flow/layout_image.tcl
