# LAYOUT OF THE DERIVATIVE
# The released stages run unchanged where they name no macro. The floorplan
# and the macro clock taps are the derivative's own, the GDS stream is told
# its macro, and the outline and pin plan are derived for its macro block.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST      ?= $(SYNTH_NETLIST)
FLOW_SDC     ?= $(SDC_FUNC)
PYTHON       ?= python3
OPENROAD     ?= openroad
KLAYOUT      ?= klayout
ECO_SPEF_DIR ?=
MODES        := func mbist shift
FINAL        := $(PNR_DIR)/final
VIEWS_DIR    ?= $(BUILD)/views
WIDE_OUTLINE := wide/outline.tcl
WIDE_PIN_PLAN := wide/pin_plan.csv

CHECK_DEF   ?= $(FINAL).def

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) \
          FLOW_SDC=$(FLOW_SDC) PYTHON=$(PYTHON) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
          TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SDC_DIR=$(SDC_DIR) GRADE_TCL=$(GRADE_TCL)

# $(1) stage, $(2) script. A stage's wall time is kept beside its log.
define wide_stage
	@mkdir -p $(PNR_DIR)
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@echo "$(1): log in $(PNR_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(PNR_ENV) $(PNR) $(2) > $(PNR_DIR)/$(1).log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(PNR_DIR)/$(1).seconds
endef

# STAMPS
# A stage reruns when the content of its inputs changes.
STAGE_DEPS = flow/settings.tcl $(FLOW_SDC) $(GRADE_TCL)

$(PNR_DIR)/1_floorplan.md5: $(NETLIST) FORCE
	$(call content_stamp,wide/floorplan.tcl $(WIDE_OUTLINE) $(NETLIST) $(STAGE_DEPS),)

$(PNR_DIR)/2_pins.md5: $(PNR_DIR)/1_floorplan.md5 FORCE
	$(call content_stamp,$< $(WIDE_PIN_PLAN) flow/pin_plan.py flow/pins.tcl $(STAGE_DEPS),)

$(PNR_DIR)/3_pdn.md5: $(PNR_DIR)/2_pins.md5 FORCE
	$(call content_stamp,$< flow/pdn.tcl $(STAGE_DEPS),)

$(PNR_DIR)/4_scan.md5: $(PNR_DIR)/3_pdn.md5 FORCE
	$(call content_stamp,$< flow/scan_swap.tcl $(STAGE_DEPS),)

$(PNR_DIR)/5_global_place.md5: $(PNR_DIR)/4_scan.md5 FORCE
	$(call content_stamp,$< wide/global_place.tcl wide/spares.tcl wide/spare_plan.py spare/plan.py spare/clock_leaves.tcl wide/scan_chains.py flow/scan_chains.py $(WIDE_PIN_PLAN) $(RTL_FILES) $(STAGE_DEPS),$(TOP) $(RTL_FILES))

$(PNR_DIR)/6_place.md5: $(PNR_DIR)/5_global_place.md5 FORCE
	$(call content_stamp,$< flow/place.tcl $(STAGE_DEPS),)

$(PNR_DIR)/7_cts.md5: $(PNR_DIR)/6_place.md5 FORCE
	$(call content_stamp,$< wide/cts.tcl $(SDC_SHIFT) $(STAGE_DEPS),)

$(PNR_DIR)/8_route.md5: $(PNR_DIR)/7_cts.md5 FORCE
	$(call content_stamp,$< flow/route.tcl $(STAGE_DEPS),)

$(PNR_DIR)/9_eco.md5: $(PNR_DIR)/8_route.md5 FORCE
	$(call content_stamp,$< flow/eco.tcl $(SDC_SHIFT) $(STAGE_DEPS) $(wildcard $(ECO_SPEF_DIR)/*.spef),$(ECO_SPEF_DIR))

# STAGES
$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/channels.csv &: $(PNR_DIR)/1_floorplan.md5
	$(call wide_stage,1_floorplan,wide/floorplan.tcl)
	@grep '^macro block:' $(PNR_DIR)/1_floorplan.log

$(PNR_DIR)/pin_plan.tcl: $(PNR_DIR)/2_pins.md5
	@mkdir -p $(PNR_DIR)
	$(PYTHON) flow/pin_plan.py --plan $(WIDE_PIN_PLAN) --tcl $@

$(PNR_DIR)/2_pins.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/pin_plan.tcl $(PNR_DIR)/2_pins.md5
	$(call wide_stage,2_pins,flow/pins.tcl)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_pins.odb $(PNR_DIR)/3_pdn.md5
	$(call wide_stage,3_pdn,flow/pdn.tcl)

$(PNR_DIR)/4_scan.odb: $(PNR_DIR)/3_pdn.odb $(PNR_DIR)/4_scan.md5
	$(call wide_stage,4_scan,flow/scan_swap.tcl)

$(PNR_DIR)/5_global_place.odb: $(PNR_DIR)/4_scan.odb $(PNR_DIR)/5_global_place.md5
	$(call wide_stage,5_global_place,wide/global_place.tcl)

$(PNR_DIR)/6_place.odb: $(PNR_DIR)/5_global_place.odb $(PNR_DIR)/6_place.md5
	$(call wide_stage,6_place,flow/place.tcl)
	@cat $(PNR_DIR)/6_place.figures

$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/6_place.odb $(PNR_DIR)/7_cts.md5
	$(call wide_stage,7_cts,wide/cts.tcl)
	@grep '^channel [0-9]' $(PNR_DIR)/7_cts.log

$(PNR_DIR)/8_route.odb: $(PNR_DIR)/7_cts.odb $(PNR_DIR)/8_route.md5
	$(call wide_stage,8_route,flow/route.tcl)

# A round mends one mode after the other and routes again, so rounds repeat
# until one finds nothing to mend.
ECO_ROUNDS := 1 2 3

$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/8_route.odb $(PNR_DIR)/9_eco.md5
	@rm -f $(PNR_DIR)/9_eco_*.figures
	@for round in $(ECO_ROUNDS); do \
	  echo "9_eco round $$round: log in $(PNR_DIR)/9_eco_$$round.log"; \
	  start=$$(date +%s); \
	  ECO_ROUND=$$round $(PNR_ENV) $(PNR) flow/eco.tcl > $(PNR_DIR)/9_eco_$$round.log 2>&1 || \
	    { tail -n 40 $(PNR_DIR)/9_eco_$$round.log; exit 1; }; \
	  echo $$(( $$(date +%s) - start )) > $(PNR_DIR)/9_eco_$$round.seconds; \
	  grep -q '^eco_changed_cells 0$$' $(PNR_DIR)/9_eco_$$round.figures && break; \
	done
	@for figures in $(PNR_DIR)/9_eco_[0-9].figures; do \
	  sed "s/^/round$$(basename $$figures .figures | cut -d_ -f3) /" $$figures; \
	done > $(PNR_DIR)/9_eco.figures

# The placed design is timed in mbist too, with the BIST select held.
$(PNR_DIR)/6_place_mbist.figures: $(PNR_DIR)/6_place.odb flow/report_mode.tcl $(SDC_MBIST)
	@echo "6_place_mbist: log in $(PNR_DIR)/6_place_mbist.log"
	@STAGE=6_place MODE=mbist $(PNR_ENV) $(PNR) flow/report_mode.tcl > $(PNR_DIR)/6_place_mbist.log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/6_place_mbist.log; exit 1; }
	@cat $@

# From the tree on, every mode of a stage is timed in a session of its own.
$(PNR_DIR)/%.modes: $(PNR_DIR)/%.odb flow/report_mode.tcl $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc)
	@for mode in $(MODES); do \
	  echo "$*_$$mode: log in $(PNR_DIR)/$*_$$mode.log"; \
	  STAGE=$* MODE=$$mode $(PNR_ENV) $(PNR) flow/report_mode.tcl > $(PNR_DIR)/$*_$$mode.log 2>&1 || \
	    { tail -n 40 $(PNR_DIR)/$*_$$mode.log; exit 1; }; \
	done
	@for mode in $(MODES); do sed "s/^/$$mode /" $(PNR_DIR)/$*_$$mode.figures; done > $@
	@cat $(PNR_DIR)/$*.figures $@

.PHONY: wide-layout outline pin-plan floorplan pins pdn scan global-place place place-ci pnr \
        congestion endpoint-units worst-paths ir-regions layout-image cts route eco final

# OUTLINE AND PIN PLAN
# Run at RTL freeze: both files are committed.
outline: $(NETLIST)
	$(PYTHON) wide/outline.py --netlist $(NETLIST) --output $(WIDE_OUTLINE) \
	  --lef $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeram_256x128.lef
	$(PYTHON) wide/pin_plan.py --outline $(WIDE_OUTLINE) --plan $(WIDE_PIN_PLAN)

pin-plan:
	$(PYTHON) wide/pin_plan.py --outline $(WIDE_OUTLINE) --plan $(WIDE_PIN_PLAN)

floorplan: $(PNR_DIR)/1_floorplan.odb
pins: $(PNR_DIR)/2_pins.odb
pdn: $(PNR_DIR)/3_pdn.odb
scan: $(PNR_DIR)/4_scan.odb
global-place: $(PNR_DIR)/5_global_place.odb
place: $(PNR_DIR)/6_place.odb $(PNR_DIR)/6_place_mbist.figures
place-ci: $(PNR_DIR)/5_global_place.odb
pnr: place
cts: $(PNR_DIR)/7_cts.modes
route: $(PNR_DIR)/8_route.modes
eco: $(PNR_DIR)/9_eco.modes

# A trial global route, only to judge congestion, with the signals and
# overflow at each channel's mouth.
congestion: $(PNR_DIR)/6_place.odb $(PNR_DIR)/channels.csv
	$(call wide_stage,7_congestion,wide/congestion.tcl)
	@grep -A12 'GRT-0096' $(PNR_DIR)/7_congestion.log
	$(PYTHON) wide/mouths.py --channels $(PNR_DIR)/channels.csv --guides $(PNR_DIR)/congestion.guide \
	  --congestion $(PNR_DIR)/congestion.rpt | tee $(PNR_DIR)/7_congestion.mouths

# Endpoints under a setup slack, counted by unit, and the worst paths
UNITS_STAGE ?= 6_place
UNITS_SLACK_PS ?= 0

endpoint-units: $(PNR_DIR)/$(UNITS_STAGE).odb
	@STAGE=$(UNITS_STAGE) MODE=func SLACK_PS=$(UNITS_SLACK_PS) $(PNR_ENV) \
	  $(PNR) flow/endpoint_units.tcl > $(PNR_DIR)/$(UNITS_STAGE)_units.log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/$(UNITS_STAGE)_units.log; exit 1; }
	@sed -n '/^endpoints with/,/^wrote/p' $(PNR_DIR)/$(UNITS_STAGE)_units.log | grep -v '^wrote'

# WORST PATHS
# The worst paths of a routed stage in every mode, one an endpoint, at SS for
# setup and FF for hold, sorted into the classes that the floorplan can cause.
PATHS_STAGE ?= 9_eco
PATH_COUNT ?= 20

worst-paths: $(PNR_DIR)/$(PATHS_STAGE).odb $(PNR_DIR)/channels.csv
	@for mode in $(MODES); do \
	  echo "$(PATHS_STAGE)_$${mode}_paths: log in $(PNR_DIR)/$(PATHS_STAGE)_$${mode}_paths.log"; \
	  STAGE=$(PATHS_STAGE) MODE=$$mode PATH_COUNT=$(PATH_COUNT) $(PNR_ENV) $(PNR) wide/worst_paths.tcl \
	    > $(PNR_DIR)/$(PATHS_STAGE)_$${mode}_paths.log 2>&1 || \
	    { tail -n 40 $(PNR_DIR)/$(PATHS_STAGE)_$${mode}_paths.log; exit 1; }; \
	done
	$(PYTHON) wide/path_classes.py --channels $(PNR_DIR)/channels.csv --count $(PATH_COUNT) --report \
	  $(foreach kind,setup hold,$(foreach mode,$(MODES),$(mode):$(kind):$(PNR_DIR)/$(PATHS_STAGE)_$(mode)_worst_$(kind).json)) \
	  | tee $(PNR_DIR)/$(PATHS_STAGE).paths

# IR DROP BY REGION
# The sign-off's static drop of each rail, worst over the macros, the
# channels and the logic, for the workload and for the memory test.
IR_DIRS ?= build/signoff/rze_wide/ir $(BUILD)/signoff-mbist/ir
IR_SUPPLY ?= 0.7

ir-regions: $(FINAL).def $(PNR_DIR)/channels.csv
	@for dir in $(IR_DIRS); do \
	  echo "ir regions: $$dir"; \
	  $(PYTHON) wide/ir_regions.py --supply $(IR_SUPPLY) --def $(FINAL).def --channels $(PNR_DIR)/channels.csv \
	    --voltage VDD:$$dir/VDD.voltage.csv VSS:$$dir/VSS.voltage.csv || exit 1; \
	done

# FINAL LAYOUT
# The sign-off reads the final DEF, netlist and GDS of the layout folder.
wide-layout final: $(FINAL).def $(FINAL).v $(FINAL).gds

$(FINAL).def $(FINAL).v $(FINAL).lef $(FINAL).spef &: $(PNR_DIR)/9_eco.odb flow/views.tcl
	$(call wide_stage,views,flow/views.tcl)

# The layout is streamed with the platform's layer map, with the cells'
# layouts merged in and the macros left as empty cells.
$(FINAL).gds: $(FINAL).def views/stream_gds.py
	@echo "gds: log in $(PNR_DIR)/gds.log"
	@$(KLAYOUT) -zz -r views/stream_gds.py -rd platform=$(PLATFORM_DIR) -rd macro=$(BUFFER_MACRO) \
	  -rd def_file=$(FINAL).def -rd gds_file=$@ > $(PNR_DIR)/gds.log 2>&1 || { tail -n 40 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }

LAYOUT_DEF ?= $(FINAL).def

layout-image: $(LAYOUT_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(LAYOUT_DEF) \
	  LAYOUT_IMAGE=doc/layout_wide.png $(OPENROAD) -no_init -exit wide/layout_image.tcl
