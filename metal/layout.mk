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

# SCAN CHAINS AND SPARE MAP
# The used spares keep their scan links, so release 1.3's chain file stands.
# The spare map of release 1.4 is generated from release 1.3's and the
# fix's final DEF. Its committed copy is metal/spare_map.csv, which
# `make GRADE=metal spare-map` refreshes.
$(PNR_DIR)/scan_chains.csv: $(START_PNR)/scan_chains.csv
	@mkdir -p $(@D)
	cp $< $@

SPARE_MAP_BUILT := $(PNR_DIR)/spare_map.csv

$(SPARE_MAP_BUILT): $(FINAL).def spare/spare_map.csv metal/map.py
	$(PYTHON) metal/map.py --start-map spare/spare_map.csv --def $(FINAL).def --output $@

.PHONY: spare-map
spare-map: $(SPARE_MAP_BUILT)
	cp $< metal/spare_map.csv

metal-layout: $(PNR_DIR)/scan_chains.csv $(SPARE_MAP_BUILT)
