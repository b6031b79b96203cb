# RELEASE 1.3
# The settings of this make's command line must not reach the spare build.
START_DEF := $(START_PNR)/final.def
START_FILES := $(START_DB) $(START_DEF) $(START_PNR)/scan_chains.csv

.PHONY: start-layout
start-layout:
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory GRADE=spare spare-layout

# $(1) step, $(2) script, $(3) further environment. A step's wall time is
# kept beside its log.
define metal_step
	@mkdir -p $(PNR_DIR)
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@echo "$(1): log in $(PNR_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(3) $(METAL_ENV) $(PNR) metal/$(2) > $(PNR_DIR)/$(1).log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(PNR_DIR)/$(1).seconds
endef

# STAMPS
# A step reruns when the content of its inputs changes.
METAL_CHANGES := metal/changes.txt
SPARE_MAP_BUILT := $(PNR_DIR)/spare_map.csv
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(PNR_DIR)/1_patch.md5: start-layout FORCE
	$(call content_stamp,metal/patch.tcl $(METAL_CHANGES) $(START_DEF),)

$(PNR_DIR)/2_trim.md5: $(PNR_DIR)/1_patch.md5 FORCE
	$(call content_stamp,$< metal/trim.py,)

$(PNR_DIR)/3_route.md5: $(PNR_DIR)/2_trim.md5 FORCE
	$(call content_stamp,$< metal/route.tcl flow/settings.tcl,)

$(PNR_DIR)/4_splice.md5: $(PNR_DIR)/3_route.md5 FORCE
	$(call content_stamp,$< metal/splice.py,)

$(PNR_DIR)/9_metal.md5: $(PNR_DIR)/4_splice.md5 FORCE
	$(call content_stamp,$< metal/final.tcl flow/settings.tcl,)

# PATCH, TRIM, ROUTE AND SPLICE
# The change list is applied to release 1.3's final DEF. Tie nets lose the
# branches to the freed pins, the changed nets are routed in a scratch
# layout in which every other net is held, and their wiring is spliced into
# the patched DEF.
$(PNR_DIR)/1_patched.def $(PNR_DIR)/1_patch.nets $(PNR_DIR)/1_patch.pins &: $(PNR_DIR)/1_patch.md5
	$(call metal_step,1_patch,patch.tcl,START_DEF=$(START_DEF) CHANGES=$(METAL_CHANGES))
	@awk '{print $$2}' $(PNR_DIR)/1_patch.nets | sort | uniq -c | awk '{printf "changed nets: %s %s\n", $$1, $$2}'

$(PNR_DIR)/2_trim.def: $(PNR_DIR)/1_patched.def $(PNR_DIR)/2_trim.md5
	$(PYTHON) metal/trim.py --lef $(TECH_LEF) --def $(PNR_DIR)/1_patched.def --pins $(PNR_DIR)/1_patch.pins \
	  --output $@ --report $(PNR_DIR)/2_trim.txt

$(PNR_DIR)/3_route.def $(PNR_DIR)/3_route.branches &: $(PNR_DIR)/2_trim.def $(PNR_DIR)/3_route.md5
	$(call metal_step,3_route,route.tcl,)
	@grep '^branch of' $(PNR_DIR)/3_route.log
	@cat $(PNR_DIR)/3_route.figures

$(PNR_DIR)/4_splice.def: $(PNR_DIR)/3_route.def $(PNR_DIR)/4_splice.md5
	$(PYTHON) metal/splice.py --patched $(PNR_DIR)/2_trim.def --routed $(PNR_DIR)/3_route.def \
	  --nets $(PNR_DIR)/1_patch.nets --branches $(PNR_DIR)/3_route.branches --output $@

# FINAL DATABASE
# The spliced layout is checked against the rules around every changed net
# and saved. The released scripts write the views from the last database
# under its released name.
$(PNR_DIR)/9_metal.odb: $(PNR_DIR)/4_splice.def $(PNR_DIR)/9_metal.md5
	$(call metal_step,9_metal,final.tcl,)
	@grep '^rules around' $(PNR_DIR)/9_metal.log
	@cat $(PNR_DIR)/5_final.figures
	@grep -q '^changed_area_violations 0$$' $(PNR_DIR)/5_final.figures || \
	  { echo "9_metal: the changed area breaks the rules"; rm -f $@; exit 1; }

$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/9_metal.odb
	ln -sfn 9_metal.odb $@

# Each mode is timed in a session of its own, as in the released flow.
$(PNR_DIR)/9_metal.modes: $(PNR_DIR)/9_metal.odb metal/report.tcl $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc)
	@for mode in $(MODES); do \
	  echo "9_metal_$$mode: log in $(PNR_DIR)/9_metal_$$mode.log"; \
	  STAGE=9_metal MODE=$$mode $(METAL_ENV) $(PNR) metal/report.tcl > $(PNR_DIR)/9_metal_$$mode.log 2>&1 || \
	    { tail -n 40 $(PNR_DIR)/9_metal_$$mode.log; exit 1; }; \
	done
	@for mode in $(MODES); do sed "s/^/$$mode /" $(PNR_DIR)/9_metal_$$mode.figures; done > $@
	@cat $@

# FINAL FILES
$(FINAL).def $(FINAL).v $(FINAL).lef $(FINAL).spef &: $(PNR_DIR)/9_eco.odb flow/views.tcl flow/settings.tcl
	@echo "views: log in $(PNR_DIR)/views.log"
	@$(METAL_ENV) $(PNR) flow/views.tcl > $(PNR_DIR)/views.log 2>&1 || { tail -n 40 $(PNR_DIR)/views.log; exit 1; }

$(FINAL).gds: $(FINAL).def flow/stream_gds.py
	@echo "gds: log in $(PNR_DIR)/gds.log"
	@$(KLAYOUT) -zz -r flow/stream_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(FINAL).def \
	  -rd gds_file=$@ > $(PNR_DIR)/gds.log 2>&1 || { tail -n 40 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }

.PHONY: metal-layout
metal-layout: $(PNR_DIR)/9_metal.modes $(foreach view,def v lef spef gds,$(FINAL).$(view))

# FLOORPLAN CHECK
# The released check with the released outline and pin plan, on the fix's
# layout.
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --design $(DESIGN) \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	      $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	      $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	--outline flow/outline.tcl --pin-plan flow/pin_plan.csv
FLOW_SCRIPTS = $(wildcard flow/*.tcl)

.PHONY: check-floorplan check-floorplan-faults
check-floorplan: $(CHECK_DEF)
	$(CHECK_FLOORPLAN) --settings $(FLOW_SCRIPTS) --def $(CHECK_DEF)

check-floorplan-faults: $(CHECK_DEF)
	$(PYTHON) flow/floorplan_faults.py --faults tests/cases/floorplan_faults.json \
	  --def $(CHECK_DEF) --settings $(FLOW_SCRIPTS) --work $(PNR_DIR)/faults -- $(CHECK_FLOORPLAN)

# HAND-OFF VIEWS
# The released scripts make the same views from the fix's layout.
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEWS_DIR)/$(mode).sdc)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) \
              $(VIEWS_DIR)/README.rst $(VIEWS_DIR)/scan_chains.csv $(VIEWS_DIR)/spare_map.csv

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL).gds flow/views_gds.py
	@mkdir -p $(@D) $(PNR_DIR)/views
	@echo "hand-off gds: log in $(PNR_DIR)/views/gds.log"
	@$(KLAYOUT) -zz -r flow/views_gds.py -rd platform=$(PLATFORM_DIR) -rd signoff_gds=$(FINAL).gds \
	  -rd gds_file=$@ > $(PNR_DIR)/views/gds.log 2>&1 || { tail -n 40 $(PNR_DIR)/views/gds.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/$(TOP).lef: $(FINAL).lef flow/abstract_lef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/abstract_lef.py --input $(FINAL).lef --output $@

$(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) &: $(FINAL).def flow/views_spef.tcl flow/settings.tcl
	@mkdir -p $(@D) $(PNR_DIR)/views
	@echo "hand-off netlist and parasitics: log in $(PNR_DIR)/views/spef.log"
	@$(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -no_init -no_splash -exit flow/views_spef.tcl \
	  > $(PNR_DIR)/views/spef.log 2>&1 || { tail -n 40 $(PNR_DIR)/views/spef.log; exit 1; }

$(VIEW_SDCS): $(VIEWS_DIR)/%.sdc: $(SDC_DIR)/%.sdc $(wildcard $(SDC_DIR)/*.sdc) /opt/signoff/sdc.tcl \
                                  $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_ss.spef flow/views_sdc.tcl flow/settings.tcl
	@mkdir -p $(PNR_DIR)/views
	@echo "stand-alone sdc $*: log in $(PNR_DIR)/views/sdc_$*.log"
	@VIEW_MODE=$* VIEWS_DIR=$(VIEWS_DIR) $(PNR_ENV) $(PNR) flow/views_sdc.tcl \
	  > $(PNR_DIR)/views/sdc_$*.log 2>&1 || { tail -n 40 $(PNR_DIR)/views/sdc_$*.log; exit 1; }

$(VIEWS_DIR)/README.rst: flow/views.rst spare/views.rst metal/views.rst
	@mkdir -p $(@D)
	cat $^ > $@

# The chain file is release 1.3's; the spare map marks what a later fix may
# still take.
$(VIEWS_DIR)/scan_chains.csv: $(PNR_DIR)/scan_chains.csv
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/spare_map.csv: $(SPARE_MAP_BUILT)
	@mkdir -p $(@D)
	cp $< $@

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

.PHONY: views

# SCAN CHAINS AND SPARE MAP
# The used spares keep their scan links, so release 1.3's chain file stands.
# The spare map of release 1.4 is generated from release 1.3's and the
# fix's final DEF. Its committed copy is metal/spare_map.csv, which
# `make GRADE=metal spare-map` refreshes.
$(PNR_DIR)/scan_chains.csv: $(START_PNR)/scan_chains.csv
	@mkdir -p $(@D)
	cp $< $@

check-scan check-scan-fault: $(PNR_DIR)/scan_chains.csv

$(SPARE_MAP_BUILT): $(FINAL).def spare/spare_map.csv metal/map.py
	$(PYTHON) metal/map.py --start-map spare/spare_map.csv --def $(FINAL).def --output $@

.PHONY: spare-map
spare-map: $(SPARE_MAP_BUILT)
	cp $< metal/spare_map.csv

metal-layout: $(PNR_DIR)/scan_chains.csv $(SPARE_MAP_BUILT)

# The tap proof and the spare map join the own checks of sign-off.
GRADE_CHECKS := taps check-metal-map

# LAYOUT PICTURE
# The wiring that the fix routed, over the die, the macro row and the placed
# cells
.PHONY: metal-image
metal-image: $(PNR_DIR)/3_route.def metal/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PNR_DIR)/3_route.def \
	  LAYOUT_IMAGE=$(CURDIR)/doc/layout_metal.png $(OPENROAD) -no_init -exit metal/layout_image.tcl

# SPARE MAP CHECK
# The committed map must equal the one generated from the final DEF. Its
# fault copy marks a used spare free, which the check must find.
METAL_MAP ?= metal/spare_map.csv
METAL_MAP_FAULT := $(PNR_DIR)/map_fault

.PHONY: check-metal-map check-metal-map-fault
check-metal-map: $(SPARE_MAP_BUILT)
	@cmp -s $(METAL_MAP) $(SPARE_MAP_BUILT) || \
	  { diff $(METAL_MAP) $(SPARE_MAP_BUILT) | head -n 20 || true; echo "spare map check: FAIL, $(METAL_MAP) differs from the final DEF's"; exit 1; }
	@echo "spare map check: PASS, $$(grep -c ',used$$' $(METAL_MAP)) spares used, $$(grep -c ',free$$' $(METAL_MAP)) free"

check-metal-map-fault: $(SPARE_MAP_BUILT)
	@rm -rf $(METAL_MAP_FAULT)
	@mkdir -p $(METAL_MAP_FAULT)
	awk -F, 'BEGIN {OFS = ","} $$NF == "used" && !done {$$NF = "free"; done = 1} {print}' metal/spare_map.csv \
	  > $(METAL_MAP_FAULT)/spare_map.csv
	! $(MAKE) --no-print-directory check-metal-map METAL_MAP=$(METAL_MAP_FAULT)/spare_map.csv > $(METAL_MAP_FAULT)/check.txt 2>&1
	cat $(METAL_MAP_FAULT)/check.txt
	grep -q '^spare map check: FAIL, ' $(METAL_MAP_FAULT)/check.txt
