# WHITE-LEVEL ECO
# The ECO grade starts from release 1.0's routed database. Its RTL and bench
# are the released files with the patches of this folder applied, in copies
# under the ECO's build folder, so that rtl/ and tb/ stay as released.
ECO_SRC := $(BUILD)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch
RELEASED_PNR := build/pnr

# The released flow's include is not read in this grade, since its stage rules
# would rebuild the layout. The variables that the ECO stages and the own
# checks share stand here with the released values.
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
CHECK_DEF    ?= $(FINAL).def
EQ_NETLIST    = $(FINAL).v
EARLY_INPUT   = $(FINAL).def

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) \
          FLOW_SDC=$(FLOW_SDC) PYTHON=$(PYTHON) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
          TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SDC_DIR=$(SDC_DIR) GRADE_TCL=$(GRADE_TCL)

# Each tree is copied whole and patched in a scratch folder, and replaces the
# last copy only when the patch applies cleanly.
define apply_patch
	@rm -rf $(ECO_SRC)/next
	@mkdir -p $(ECO_SRC)/next/$(1) $(ECO_SRC)/$(1)
	@cp -p $(1)/* $(ECO_SRC)/next/$(1)/
	@cd $(ECO_SRC)/next && patch --quiet --no-backup-if-mismatch -p1 --fuzz=0 < $(CURDIR)/$(2)
	@for file in $(ECO_SRC)/next/$(1)/*; do \
	  cmp -s $$file $(ECO_SRC)/$(1)/$$(basename $$file) || cp $$file $(ECO_SRC)/$(1)/; \
	done
	@rm -rf $(ECO_SRC)/next
endef

$(ECO_SRC)/rtl.md5: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv) $(ECO_RTL_PATCH),)

$(ECO_SRC)/tb.md5: FORCE
	$(call content_stamp,$(wildcard tb/*.sv) $(ECO_TB_PATCH),)

$(ECO_SRC)/rtl.done: $(ECO_SRC)/rtl.md5
	$(call apply_patch,rtl,$(ECO_RTL_PATCH))
	@touch $@

$(ECO_SRC)/tb.done: $(ECO_SRC)/tb.md5
	$(call apply_patch,tb,$(ECO_TB_PATCH))
	@touch $@

$(RTL_FILES): $(ECO_SRC)/rtl.done
$(BENCH4_FILES): $(ECO_SRC)/tb.done

.PHONY: eco-src
eco-src: $(ECO_SRC)/rtl.done $(ECO_SRC)/tb.done

$(SYNTH_DIR)/inputs.md5 bench bench4: eco-src

# RELEASED LAYOUT
# The ECO starts from release 1.0's routed database, which the released grade
# builds in its own folder from the frozen sources.
RELEASED_FINAL := $(RELEASED_PNR)/9_eco.odb $(RELEASED_PNR)/final.def $(RELEASED_PNR)/final.v

.PHONY: released-layout
# The settings of this make's command line must not reach the released build.
released-layout:
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory GRADE=released $(RELEASED_FINAL)

-include eco/layout.mk

# FLOORPLAN CHECK
# The released check with the released outline and pin plan, on the ECO's
# final layout.
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --design $(DESIGN) \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	      $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	      $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	--outline flow/outline.tcl --pin-plan flow/pin_plan.csv
FLOW_SCRIPTS = $(wildcard flow/*.tcl)

.PHONY: check-floorplan check-floorplan-faults views views-compare
check-floorplan: $(CHECK_DEF)
	$(CHECK_FLOORPLAN) --settings $(FLOW_SCRIPTS) --def $(CHECK_DEF)

check-floorplan-faults: $(CHECK_DEF)
	$(PYTHON) flow/floorplan_faults.py --faults tests/cases/floorplan_faults.json \
	  --def $(CHECK_DEF) --settings $(FLOW_SCRIPTS) --work $(PNR_DIR)/faults -- $(CHECK_FLOORPLAN)

# HAND-OFF VIEWS
# The same views as the released grade's, made by the released scripts from
# the ECO's final layout.
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEWS_DIR)/$(mode).sdc)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) \
              $(VIEWS_DIR)/README.rst

views: $(VIEW_FILES)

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



# The four-state bench adds the white-level run to the released ones.
BENCH4_RUNS := $(BENCH4_RUNS) frameend,white_level

# LAYOUT PICTURE
# The cells that the ECO added, in its final layout beside the macros. Fill
# and taps are left out of the comparison with release 1.0's final DEF.
def_cells = awk '/^COMPONENTS/{on=1; next} /^END COMPONENTS/{on=0} on && $$1 == "-" && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ {print $$2}' $(1) | sort

.PHONY: eco-image
eco-image: $(FINAL).def $(RELEASED_PNR)/final.def eco/layout_image.tcl
	@mkdir -p $(PNR_DIR)/image
	comm -13 <($(call def_cells,$(RELEASED_PNR)/final.def)) <($(call def_cells,$(FINAL).def)) \
	  > $(PNR_DIR)/image/added_cells.txt
	@echo "added cells: $$(wc -l < $(PNR_DIR)/image/added_cells.txt)"
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FINAL).def \
	  ADDED_CELLS=$(PNR_DIR)/image/added_cells.txt LAYOUT_IMAGE=$(CURDIR)/doc/layout_eco.png \
	  $(OPENROAD) -no_init -exit eco/layout_image.tcl
