# HAND-OFF VIEWS
# The level hands off release 1.4's views in release 1.0's outline and pins,
# with the chain lengths, the map of the macros to their BIST_FAIL bits and
# the spare map. The scripts of views/ take the grade's macro.
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEWS_DIR)/$(mode).sdc)
VIEW_TABLES := $(addprefix $(VIEWS_DIR)/,pin_plan.csv scan_chains.csv scan_lengths.csv bist_map.csv spare_map.csv)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) \
              $(VIEW_TABLES) $(VIEWS_DIR)/README.rst

.PHONY: views
views: $(VIEW_FILES)

# LAYOUT AND ABSTRACT
$(VIEWS_DIR)/$(TOP).gds: $(FINAL).gds views/gds.py
	@mkdir -p $(@D) $(PNR_DIR)/views
	@echo "hand-off gds: log in $(PNR_DIR)/views/gds.log"
	@$(KLAYOUT) -zz -r views/gds.py -rd platform=$(PLATFORM_DIR) -rd macro=$(BUFFER_MACRO) \
	  -rd signoff_gds=$(FINAL).gds -rd gds_file=$@ \
	  > $(PNR_DIR)/views/gds.log 2>&1 || { tail -n 40 $(PNR_DIR)/views/gds.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/$(TOP).lef: $(FINAL).lef flow/abstract_lef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/abstract_lef.py --input $(FINAL).lef --output $@

# NETLIST AND PARASITICS
$(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) &: $(FINAL).def views/spef.tcl flow/settings.tcl $(GRADE_TCL)
	@mkdir -p $(@D) $(PNR_DIR)/views
	@echo "hand-off netlist and parasitics: log in $(PNR_DIR)/views/spef.log"
	@$(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_MACRO=$(BUFFER_MACRO) $(OPENROAD) -no_init -no_splash -exit views/spef.tcl \
	  > $(PNR_DIR)/views/spef.log 2>&1 || { tail -n 40 $(PNR_DIR)/views/spef.log; exit 1; }

# STAND-ALONE CONSTRAINTS
$(VIEW_SDCS): $(VIEWS_DIR)/%.sdc: $(SDC_DIR)/%.sdc $(wildcard $(SDC_DIR)/*.sdc) /opt/signoff/sdc.tcl \
                                  $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_ss.spef views/sdc.tcl \
                                  flow/settings.tcl $(GRADE_TCL)
	@mkdir -p $(PNR_DIR)/views
	@echo "stand-alone sdc $*: log in $(PNR_DIR)/views/sdc_$*.log"
	@VIEW_MODE=$* VIEWS_DIR=$(VIEWS_DIR) GRADE=$(GRADE) $(PNR_ENV) $(PNR) views/sdc.tcl \
	  > $(PNR_DIR)/views/sdc_$*.log 2>&1 || { tail -n 40 $(PNR_DIR)/views/sdc_$*.log; exit 1; }

# TIMING MODELS
# One session a corner, from the mode's constraints without the port drivers
$(PNR_DIR)/views/%.sdc: $(SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
settings_corner = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast))

$(VIEWS_DIR)/$(TOP)_%.lib: $(PNR_DIR)/9_eco.odb $(VIEW_SPEFS) $(foreach mode,$(VIEW_MODES),$(PNR_DIR)/views/$(mode).sdc) \
                           flow/timing_view.tcl flow/settings.tcl $(GRADE_TCL)
	@echo "timing view $*: log in $(PNR_DIR)/views/$*.log"
	@VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  CORNERS=$(call settings_corner,$(call view_corner,$*)) VIEW_SDC=$(PNR_DIR)/views/$(call view_mode,$*).sdc \
	  VIEWS_DIR=$(VIEWS_DIR) $(PNR_ENV) $(PNR) flow/timing_view.tcl \
	  > $(PNR_DIR)/views/$*.log 2>&1 || { tail -n 40 $(PNR_DIR)/views/$*.log; exit 1; }

# PIN PLAN, SCAN CHAINS AND MACRO MAP
$(VIEWS_DIR)/pin_plan.csv: $(PIN_PLAN)
	@mkdir -p $(@D)
	cp $< $@

# The chain file is written by global placement and read by every later stage.
$(PNR_DIR)/scan_chains.csv: $(PNR_DIR)/5_global_place.odb

$(VIEWS_DIR)/scan_chains.csv: $(PNR_DIR)/scan_chains.csv $(FINAL).def
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/scan_lengths.csv: $(VIEWS_DIR)/scan_chains.csv wide/views_chains.py
	$(PYTHON) wide/views_chains.py --chains $< --output $@

# The map follows each macro of the final DEF through the pair's read path
# and the ring node's read multiplexer.
$(VIEWS_DIR)/bist_map.csv: $(FINAL).def lp/bist_map.py scripts/macro_table.py $(DESIGN) $(RTL_FILES)
	@mkdir -p $(@D)
	$(PYTHON) lp/bist_map.py --def $(FINAL).def --design $(DESIGN) --master $(BUFFER_MACRO) \
	  --macros $(BUFFER_MACROS) --output $@

# The spare check holds the committed map equal to the final database.
$(VIEWS_DIR)/spare_map.csv: $(SPARE_MAP) $(FINAL).def
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/README.rst: lp/views.rst
	@mkdir -p $(@D)
	cp $< $@

# CHECK
# The views are held to release 1.0's pin plan and outline, the final
# netlist and the final DEF, and the LEF and pin plan to release 1.0's
# digests. The map's pairs are beyond the check, which takes one macro a
# buffer, so lp/bist_map.py holds it to the DEF and the RTL as it writes it.
VIEWS_PLAN := $(PIN_PLAN)
VIEWS_OUTLINE := flow/outline.tcl
VIEWS_RELEASE := tests/cases/views_release.txt
VIEW_SDC_TIME := views/sdc_time.tcl

VIEWS_OPTIONS = --macros $(BUFFER_MACROS) --final-netlist $(FINAL).v --handoff-plan $(VIEWS_DIR)/pin_plan.csv \
	--chains $(VIEWS_DIR)/scan_chains.csv --chain-lengths $(VIEWS_DIR)/scan_lengths.csv

# VIEW FAULTS
# Copies of the built views with one fault each, from the case file, must
# fail the check with their own lines, and the unchanged views must pass the
# same command first. This needs a layout, so CI does not run it.
LP_VIEWS_FAULTS := tests/cases/lp_views_faults.json
LP_VIEWS_FAULT_DIR := $(CHECKS_DIR)/views_faults
LP_VIEWS_FAULT_CHECK = $(PYTHON) scripts/check_views.py --plan $(VIEWS_PLAN) --outline $(VIEWS_OUTLINE) \
	--netlist {netlist} --final-netlist $(FINAL).v --def $(FINAL).def --lef {lef} --macro $(BUFFER_MACRO) \
	--macros $(BUFFER_MACROS) --handoff-plan {plan} --chains {chains} --chain-lengths {lengths} \
	--release $(VIEWS_RELEASE)

.PHONY: lp-views-fault
check-views-fault: lp-views-fault
lp-views-fault:
	$(PYTHON) wide/views_faults.py --faults $(LP_VIEWS_FAULTS) --work $(LP_VIEWS_FAULT_DIR) \
	  --file netlist=$(VIEWS_DIR)/$(TOP).v --file lef=$(VIEWS_DIR)/$(TOP).lef --file plan=$(VIEWS_DIR)/pin_plan.csv \
	  --file chains=$(VIEWS_DIR)/scan_chains.csv --file lengths=$(VIEWS_DIR)/scan_lengths.csv \
	  -- $(LP_VIEWS_FAULT_CHECK)
