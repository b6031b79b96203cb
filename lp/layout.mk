# LAYOUT OF THE POWER RECOVERY LEVEL
# Release 1.0's floorplan, pins, grid, scan swap, placement, macro clock taps,
# routing, ECO and GDS stream run as they stand, by path. The level's own
# steps are the gate enable check after the scan swap, the derivative's
# global placement with its chain cut and spares, and the spare flops' leaves
# and kept port buffers at the tree.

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
PIN_PLAN     := flow/pin_plan.csv
CHANNELS     := $(PNR_DIR)/channels.csv

# CI places through global placement, and equivalence and the early sign-off
# read that database. The sign-off passes the final ones.
PLACED      := $(PNR_DIR)/5_global_place
EQ_NETLIST  ?= $(PLACED).v
EARLY_INPUT ?= $(PLACED).def
CHECK_DEF   ?= $(FINAL).def

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) \
          FLOW_SDC=$(FLOW_SDC) PYTHON=$(PYTHON) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
          TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SDC_DIR=$(SDC_DIR) GRADE_TCL=$(GRADE_TCL)

# $(1) stage, $(2) script. A stage's wall time is kept beside its log.
define lp_stage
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
	$(call content_stamp,flow/floorplan.tcl flow/outline.tcl $(NETLIST) $(STAGE_DEPS),)

$(PNR_DIR)/2_pins.md5: $(PNR_DIR)/1_floorplan.md5 FORCE
	$(call content_stamp,$< $(PIN_PLAN) flow/pin_plan.py flow/pins.tcl $(STAGE_DEPS),)

$(PNR_DIR)/3_pdn.md5: $(PNR_DIR)/2_pins.md5 FORCE
	$(call content_stamp,$< flow/pdn.tcl $(STAGE_DEPS),)

$(PNR_DIR)/4_scan.md5: $(PNR_DIR)/3_pdn.md5 FORCE
	$(call content_stamp,$< lp/scan.tcl flow/scan_swap.tcl lp/gate_enables.tcl $(STAGE_DEPS),)

$(PNR_DIR)/5_global_place.md5: $(PNR_DIR)/4_scan.md5 $(CHANNELS) FORCE
	$(call content_stamp,$< $(CHANNELS) wide/global_place.tcl wide/spares.tcl wide/spare_plan.py spare/plan.py spare/clock_leaves.tcl wide/scan_chains.py flow/scan_chains.py $(PIN_PLAN) $(RTL_FILES) $(STAGE_DEPS),$(TOP) $(RTL_FILES))

$(PNR_DIR)/6_place.md5: $(PNR_DIR)/5_global_place.md5 FORCE
	$(call content_stamp,$< flow/place.tcl $(STAGE_DEPS),)

# Stages after the tree read the shift constraints too, for its hold repair.
$(PNR_DIR)/7_cts.md5: $(PNR_DIR)/6_place.md5 FORCE
	$(call content_stamp,$< lp/cts.tcl flow/cts.tcl lp/spare_leaves.tcl spare/clock_leaves.tcl $(SDC_SHIFT) $(STAGE_DEPS),)

$(PNR_DIR)/8_route.md5: $(PNR_DIR)/7_cts.md5 FORCE
	$(call content_stamp,$< flow/route.tcl $(STAGE_DEPS),)

$(PNR_DIR)/9_eco.md5: $(PNR_DIR)/8_route.md5 FORCE
	$(call content_stamp,$< lp/eco.tcl flow/eco.tcl $(SDC_SHIFT) $(STAGE_DEPS) $(wildcard $(ECO_SPEF_DIR)/*.spef),$(ECO_SPEF_DIR))

# STAGES
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.md5
	$(call lp_stage,1_floorplan,flow/floorplan.tcl)

# The pairs' channels, for the spare plan and checks and the path classes
$(CHANNELS): $(PNR_DIR)/1_floorplan.odb lp/channels.tcl
	$(call lp_stage,channels,lp/channels.tcl)

$(PNR_DIR)/pin_plan.tcl: $(PNR_DIR)/2_pins.md5
	@mkdir -p $(PNR_DIR)
	$(PYTHON) flow/pin_plan.py --plan $(PIN_PLAN) --tcl $@

$(PNR_DIR)/2_pins.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/pin_plan.tcl $(PNR_DIR)/2_pins.md5
	$(call lp_stage,2_pins,flow/pins.tcl)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_pins.odb $(PNR_DIR)/3_pdn.md5
	$(call lp_stage,3_pdn,flow/pdn.tcl)

$(PNR_DIR)/4_scan.odb: $(PNR_DIR)/3_pdn.odb $(PNR_DIR)/4_scan.md5
	$(call lp_stage,4_scan,lp/scan.tcl)
	@echo "clock gates joined to scan_en: $$(grep -c '^clock gate .*: test enable moved to scan_en' $(PNR_DIR)/4_scan.log)"
	@grep '^clock gates: ' $(PNR_DIR)/4_scan.log

$(PNR_DIR)/5_global_place.odb: $(PNR_DIR)/4_scan.odb $(PNR_DIR)/5_global_place.md5
	$(call lp_stage,5_global_place,wide/global_place.tcl)
	@grep -E '^(spares:|scan chains:|spare plan: (reach|planned|[0-9]+ clusters))' $(PNR_DIR)/5_global_place.log

$(PNR_DIR)/6_place.odb: $(PNR_DIR)/5_global_place.odb $(PNR_DIR)/6_place.md5
	$(call lp_stage,6_place,flow/place.tcl)
	@cat $(PNR_DIR)/6_place.figures

$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/6_place.odb $(PNR_DIR)/7_cts.md5
	$(call lp_stage,7_cts,lp/cts.tcl)
	@grep -E '^(pair [0-9]|spare flops:)' $(PNR_DIR)/7_cts.log

$(PNR_DIR)/8_route.odb: $(PNR_DIR)/7_cts.odb $(PNR_DIR)/8_route.md5
	$(call lp_stage,8_route,flow/route.tcl)

# A round mends one mode after the other and routes again, so rounds repeat
# until one finds nothing to mend.
ECO_ROUNDS := 1 2 3 4 5

$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/8_route.odb $(PNR_DIR)/9_eco.md5
	@rm -f $(PNR_DIR)/9_eco_*.figures
	@for round in $(ECO_ROUNDS); do \
	  echo "9_eco round $$round: log in $(PNR_DIR)/9_eco_$$round.log"; \
	  start=$$(date +%s); \
	  ECO_ROUND=$$round $(PNR_ENV) $(PNR) lp/eco.tcl > $(PNR_DIR)/9_eco_$$round.log 2>&1 || \
	    { tail -n 40 $(PNR_DIR)/9_eco_$$round.log; exit 1; }; \
	  echo $$(( $$(date +%s) - start )) > $(PNR_DIR)/9_eco_$$round.seconds; \
	  grep -q '^eco_changed_cells 0$$' $(PNR_DIR)/9_eco_$$round.figures && break; \
	done
	@for figures in $(PNR_DIR)/9_eco_[0-9].figures; do \
	  sed "s/^/round$$(basename $$figures .figures | cut -d_ -f3) /" $$figures; \
	done > $(PNR_DIR)/9_eco.figures

$(PLACED).def $(PLACED).v $(PNR_DIR)/scan_chains.csv $(PNR_DIR)/spares.csv: $(PLACED).odb
$(PNR_DIR)/6_place.def: $(PNR_DIR)/6_place.odb

# TIMING BY MODE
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

.PHONY: lp-layout final floorplan pins pdn scan global-place place place-ci pnr cts route eco \
        check-floorplan check-floorplan-faults gate-slack tap-offsets worst-paths spare-map

floorplan: $(PNR_DIR)/1_floorplan.odb
pins: $(PNR_DIR)/2_pins.odb
pdn: $(PNR_DIR)/3_pdn.odb
scan: $(PNR_DIR)/4_scan.odb
global-place: $(PLACED).odb
place: $(PNR_DIR)/6_place.odb $(PNR_DIR)/6_place_mbist.figures
place-ci: $(PLACED).odb
pnr: place
cts: $(PNR_DIR)/7_cts.modes
route: $(PNR_DIR)/8_route.modes
eco: $(PNR_DIR)/9_eco.modes

# FINAL LAYOUT
# The sign-off reads the final DEF, netlist, parasitics and GDS of the
# layout folder.
lp-layout final: $(FINAL).def $(FINAL).v $(FINAL).spef $(FINAL).gds

$(FINAL).def $(FINAL).v $(FINAL).lef $(FINAL).spef &: $(PNR_DIR)/9_eco.odb flow/views.tcl
	$(call lp_stage,views,flow/views.tcl)

# The layout is streamed with the platform's layer map, with the cells'
# layouts merged in and the macros left as empty cells.
$(FINAL).gds: $(FINAL).def flow/stream_gds.py
	@echo "gds: log in $(PNR_DIR)/gds.log"
	@$(KLAYOUT) -zz -r flow/stream_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(FINAL).def \
	  -rd gds_file=$@ > $(PNR_DIR)/gds.log 2>&1 || { tail -n 40 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }

# FLOORPLAN
# The released check and its planted faults, on the level's DEF
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --design $(DESIGN) \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	      $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	      $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	--outline flow/outline.tcl --pin-plan $(PIN_PLAN)
FLOORPLAN_SCRIPTS = $(wildcard flow/*.tcl wide/global_place.tcl wide/spares.tcl lp/*.tcl)

check-floorplan: $(CHECK_DEF)
	$(CHECK_FLOORPLAN) --settings $(FLOORPLAN_SCRIPTS) --def $(CHECK_DEF)

check-floorplan-faults: $(CHECK_DEF)
	$(PYTHON) flow/floorplan_faults.py --faults tests/cases/floorplan_faults.json \
	  --def $(CHECK_DEF) --settings $(FLOORPLAN_SCRIPTS) --work $(CHECKS_DIR)/floorplan_faults -- $(CHECK_FLOORPLAN)

# GATE ENABLES
# Setup at SS into the enable pins of the level's new clock gates, which
# count as macro paths, in func and mbist
GATE_STAGE ?= 6_place
GATE_MODES := func mbist

gate-slack: $(PNR_DIR)/$(GATE_STAGE).odb
	@for mode in $(GATE_MODES); do \
	  echo "$(GATE_STAGE)_$${mode}_gates: log in $(PNR_DIR)/$(GATE_STAGE)_$${mode}_gates.log"; \
	  STAGE=$(GATE_STAGE) MODE=$$mode $(if $(GATE_PLANT_NS),GATE_PLANT_NS=$(GATE_PLANT_NS)) $(PNR_ENV) $(PNR) lp/gate_slack.tcl \
	    > $(PNR_DIR)/$(GATE_STAGE)_$${mode}_gates.log 2>&1 || \
	    { tail -n 40 $(PNR_DIR)/$(GATE_STAGE)_$${mode}_gates.log; exit 1; }; \
	  grep '^gate slack' $(PNR_DIR)/$(GATE_STAGE)_$${mode}_gates.log; \
	done

# The planted case delays the net into one pair address gate's enable by
# 0.9 ns on the globally placed database, which CI builds. The check must
# fail in func with that group under the limit.
GATE_FAULT_LOG := $(PNR_DIR)/gate_slack_fault.txt

.PHONY: check-gate-slack-fault
check-gate-slack-fault: $(PNR_DIR)/5_global_place.odb
	! $(MAKE) --no-print-directory gate-slack GATE_STAGE=5_global_place GATE_PLANT_NS=0.9 > $(GATE_FAULT_LOG) 2>&1
	grep -m 1 '^gate slack func: planted ' $(GATE_FAULT_LOG)
	grep -m 1 '^gate slack func address: .*, [1-9][0-9]* under 40 ps$$' $(GATE_FAULT_LOG)
	grep -m 1 'gate slack func: FAIL, some enables under 40 ps' $(GATE_FAULT_LOG)

# MACRO CLOCK TAPS
# Each pair's tap offset at FF and SS at the tree and on the final layout,
# and the hold cells at macro inputs, against release 1.0's figures in the
# plan (Macro clock taps)
tap-offsets: $(PNR_DIR)/7_cts.figures $(PNR_DIR)/9_eco.odb lp/tap_offsets.tcl lp/tap_offsets.py
	@echo "tap offsets: log in $(PNR_DIR)/tap_offsets.log"
	@$(PNR_ENV) $(PNR) lp/tap_offsets.tcl > $(PNR_DIR)/tap_offsets.log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/tap_offsets.log; exit 1; }
	$(PYTHON) lp/tap_offsets.py --plan doc/plan.rst --tree $(PNR_DIR)/7_cts.figures \
	  --final $(PNR_DIR)/tap_offsets.figures --output $(PNR_DIR)/tap_offsets.rst
	@cat $(PNR_DIR)/tap_offsets.rst

$(PNR_DIR)/7_cts.figures: $(PNR_DIR)/7_cts.odb

# WORST PATHS
# The worst paths of a routed stage in every mode, one an endpoint, at SS for
# setup and FF for hold, sorted into the derivative's classes
PATHS_STAGE ?= 9_eco
PATH_COUNT ?= 20

worst-paths: $(PNR_DIR)/$(PATHS_STAGE).odb $(CHANNELS)
	@for mode in $(MODES); do \
	  echo "$(PATHS_STAGE)_$${mode}_paths: log in $(PNR_DIR)/$(PATHS_STAGE)_$${mode}_paths.log"; \
	  STAGE=$(PATHS_STAGE) MODE=$$mode PATH_COUNT=$(PATH_COUNT) $(PNR_ENV) $(PNR) wide/worst_paths.tcl \
	    > $(PNR_DIR)/$(PATHS_STAGE)_$${mode}_paths.log 2>&1 || \
	    { tail -n 40 $(PNR_DIR)/$(PATHS_STAGE)_$${mode}_paths.log; exit 1; }; \
	done
	$(PYTHON) wide/path_classes.py --channels $(CHANNELS) --count $(PATH_COUNT) --report \
	  $(foreach kind,setup hold,$(foreach mode,$(MODES),$(mode):$(kind):$(PNR_DIR)/$(PATHS_STAGE)_$(mode)_worst_$(kind).json)) \
	  | tee $(PNR_DIR)/$(PATHS_STAGE).paths

# SPARE CELLS
# Release 1.3's mix and reach with the derivative's chain rules: the chains
# are cut with the spares in them, so the chain file itself gives the strips,
# less the end stages beside the scan pins. Spare flops may take only
# clk_core, the datapath gate or the writer gate. The map is written from the
# final database.
SPARE_MAP ?= lp/spare_map.csv
SPARE_STRIPS = $(SPARE_CHAINS)
SPARE_BASE_DEF :=
SPARE_START_DEF :=
LP_SPARE_RULES := --macro fakeram_256x64 --ring-node u_ring. --ring-mux u_ring_clock_mux.u_mux \
	--gate 'datapath=^u_datapath_gate\.u_cell$$' --gate 'writer=^u_writer_gate\.u_cell$$' \
	--gate 'mbist=^u_mbist_gate\.u_cell$$' \
	--gate 'data=^u_linebuf\.g_pair\[\d+\]\.u_(data_lo|data_hi|addr|wdata)_gate\.u_cell$$' \
	--gate 'data=^u_out_fifo\.g_entry\[\d+\]\.u_gate\.u_cell$$' \
	--gate 'data=^u_window\.g_row\[\d+\]\.g_slot\[\d+\]\.u_slot_gate\.u_cell$$' \
	--gate 'data=^u_stripe_ctrl\.u_queue_gate\.u_cell$$' \
	--gate 'data=^clockgate\$$_\d+$$' --allowed-gates none,datapath,writer \
	--balance 0.10 --inverting any --strip-ends 1
SPARE_OPTIONS = $(LP_SPARE_RULES) --channels $(CHANNELS)
GRADE_CHECKS += check-spares check-gate-slack

# The sign-off reads the new gates' enables on the final layout.
.PHONY: check-gate-slack
check-gate-slack:
	$(MAKE) --no-print-directory gate-slack GATE_STAGE=9_eco

check-spares: $(CHANNELS)

spare-map: $(PNR_DIR)/9_eco.odb $(PNR_DIR)/spares.csv $(PNR_DIR)/scan_chains.csv wide/spare_map.tcl
	@echo "spare map: log in $(PNR_DIR)/spare_map.log"
	@SPARE_MAP=$(PNR_DIR)/spare_map.csv $(PNR_ENV) $(PNR) wide/spare_map.tcl > $(PNR_DIR)/spare_map.log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/spare_map.log; exit 1; }
	{ echo "# Spare map of the power recovery level, generated by make GRADE=$(GRADE) spare-map (wide/spare_map.tcl) from the final database; not edited by hand."; \
	  tail -n +2 $(PNR_DIR)/spare_map.csv; } > $(SPARE_MAP)

# HOLD CELLS
# The final layout's hold cells by class (scan links, functional pins, macro
# inputs) and its scan links between clock roots
.PHONY: hold-cells
hold-cells: $(FINAL).def $(PNR_DIR)/scan_chains.csv lp/hold_cells.py
	$(PYTHON) lp/hold_cells.py --def $(FINAL).def --chains $(PNR_DIR)/scan_chains.csv --macro fakeram_256x64 \
	  --lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  --output $(PNR_DIR)/hold_cells.txt

# LAYOUT PICTURE
# The final layout with the flops of each new gated group and their gates
# marked on a layer of their own.
LAYOUT_DEF ?= $(FINAL).def

.PHONY: layout-image
layout-image: $(LAYOUT_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(LAYOUT_DEF) \
	  LAYOUT_IMAGE=doc/layout_lp.png $(OPENROAD) -no_init -exit lp/layout_image.tcl
