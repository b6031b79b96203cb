# LAYOUT ECO
# The patch goes into release 1.0's routed database, whose outline, pins,
# macro row, placed cells and clock tree stay as they are. Each step reads
# the database of the step before it and leaves its own.

RELEASED_SYNTH  ?= build/synth
ECO_SYNTH_DIR   ?= $(SYNTH_DIR)
ECO_NETLIST     := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_REGISTERS   := $(ECO_SYNTH_DIR)/registers.tsv
ECO_ENV          = $(PNR_ENV) RELEASED_PNR=$(RELEASED_PNR)

# $(1) step, $(2) script, $(3) further environment. A step's wall time is
# kept beside its log.
define run_step
	@mkdir -p $(PNR_DIR)
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@echo "$(1): log in $(PNR_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(3) $(ECO_ENV) $(PNR) eco/$(2) > $(PNR_DIR)/$(1).log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(PNR_DIR)/$(1).seconds
endef

# RELEASED INPUTS
# The released grade's rules build them, through released-layout.
RELEASED_INPUTS = $(RELEASED_PNR)/9_eco.odb $(RELEASED_PNR)/final.v $(RELEASED_PNR)/scan_chains.csv \
                  $(RELEASED_SYNTH)/registers.tsv

# STAMPS
# A step reruns when the content of its inputs changes.
ECO_STEP_DEPS = flow/settings.tcl eco/new_cells.tcl $(GRADE_TCL)

$(PNR_DIR)/1_cones.md5: released-layout $(ECO_NETLIST) FORCE
	$(call content_stamp,eco/cones.py eco/netlist.py eco/cones.tcl $(ECO_NETLIST) $(ECO_REGISTERS) \
	  $(RELEASED_INPUTS) $(ECO_STEP_DEPS),)

$(PNR_DIR)/2_clocks.md5: $(PNR_DIR)/1_cones.md5 FORCE
	$(call content_stamp,$< eco/clocks.tcl $(ECO_STEP_DEPS),)

$(PNR_DIR)/3_place.md5: $(PNR_DIR)/2_clocks.md5 FORCE
	$(call content_stamp,$< eco/place.tcl $(ECO_STEP_DEPS),)

$(PNR_DIR)/4_scan.md5: $(PNR_DIR)/3_place.md5 FORCE
	$(call content_stamp,$< eco/scan.tcl eco/scan_splice.py flow/scan_chains.py $(RTL_FILES) $(ECO_STEP_DEPS),$(TOP))

$(PNR_DIR)/5_route.md5: $(PNR_DIR)/4_scan.md5 FORCE
	$(call content_stamp,$< eco/route.tcl $(ECO_STEP_DEPS),)

$(PNR_DIR)/6_timing.md5: $(PNR_DIR)/5_route.md5 FORCE
	$(call content_stamp,$< eco/timing.tcl $(foreach mode,func mbist shift,$(SDC_DIR)/$(mode).sdc) $(ECO_STEP_DEPS),)

$(PNR_DIR)/9_eco.md5: $(PNR_DIR)/6_timing.md5 FORCE
	$(call content_stamp,$< eco/fill.tcl $(ECO_STEP_DEPS),)

# CONES
# The patched synthesis' cones become an edit list, which the database
# session applies to release 1.0's routed database.
$(PNR_DIR)/1_cones.odb: $(PNR_DIR)/1_cones.md5
	@mkdir -p $(PNR_DIR)
	@rm -f $(PNR_DIR)/*.added
	@echo "1_cones: log in $(PNR_DIR)/1_cones_edits.log"
	@start=$$(date +%s); \
	$(PYTHON) eco/cones.py --patched $(ECO_NETLIST) --patched-registers $(ECO_REGISTERS) \
	  --released-registers $(RELEASED_SYNTH)/registers.tsv --layout $(RELEASED_PNR)/final.v \
	  --platform $(PLATFORM_DIR) --edits $(PNR_DIR)/1_cones.edits --cells $(PNR_DIR)/1_cones_cells.csv \
	  --flops $(PNR_DIR)/1_cones_flops.csv > $(PNR_DIR)/1_cones_edits.log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/1_cones_edits.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(PNR_DIR)/1_cones_edits.seconds
	@cat $(PNR_DIR)/1_cones_edits.log
	$(call run_step,1_cones,cones.tcl,ECO_EDITS=$(PNR_DIR)/1_cones.edits)

$(PNR_DIR)/2_clocks.odb: $(PNR_DIR)/1_cones.odb $(PNR_DIR)/2_clocks.md5
	$(call run_step,2_clocks,clocks.tcl,ECO_FLOPS=$(PNR_DIR)/1_cones_flops.csv)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_clocks.odb $(PNR_DIR)/3_place.md5
	$(call run_step,3_place,place.tcl,)

$(PNR_DIR)/4_scan.odb $(PNR_DIR)/scan_chains.csv &: $(PNR_DIR)/3_place.odb $(PNR_DIR)/4_scan.md5
	@rm -f $(PNR_DIR)/4_scan.added $(PNR_DIR)/6_timing_*.added
	$(call run_step,4_scan,scan.tcl,)
	@grep -E '^scan( splice)?: [0-9]' $(PNR_DIR)/4_scan.log

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/4_scan.odb $(PNR_DIR)/5_route.md5
	$(call run_step,5_route,route.tcl,)
	@cat $(PNR_DIR)/5_route.figures

# TIMING ROUNDS
# A round mends each mode in a session of its own and routes again, which
# can move another mode's slack, so rounds repeat until one finds nothing to
# mend in any mode.
ECO_TIMING_ROUNDS := 1 2 3 4

$(PNR_DIR)/6_timing.odb: $(PNR_DIR)/5_route.odb $(PNR_DIR)/6_timing.md5
	@rm -f $(PNR_DIR)/6_timing.odb $(PNR_DIR)/6_timing_*.figures $(PNR_DIR)/6_timing_*.added $(PNR_DIR)/6_timing_*.seconds
	@for round in $(ECO_TIMING_ROUNDS); do \
	  for mode in $(MODES); do \
	    step=6_timing_$${round}_$$mode; \
	    echo "$$step: log in $(PNR_DIR)/$$step.log"; \
	    start=$$(date +%s); \
	    ECO_ROUND=$$round MODE=$$mode $(ECO_ENV) $(PNR) eco/timing.tcl > $(PNR_DIR)/$$step.log 2>&1 || \
	      { tail -n 40 $(PNR_DIR)/$$step.log; rm -f $(PNR_DIR)/6_timing.odb; exit 1; }; \
	    echo $$(( $$(date +%s) - start )) > $(PNR_DIR)/$$step.seconds; \
	  done; \
	  if ! grep -qv '^eco_changed_cells 0$$' <(grep -h '^eco_changed_cells' $(PNR_DIR)/6_timing_$${round}_*.figures); then \
	    break; \
	  fi; \
	  if [ $$round = $(lastword $(ECO_TIMING_ROUNDS)) ]; then \
	    echo "6_timing: round $$round still mended cells"; rm -f $(PNR_DIR)/6_timing.odb; exit 1; \
	  fi; \
	done
	@for figures in $(PNR_DIR)/6_timing_*_*.figures; do \
	  sed "s/^/$$(basename $$figures .figures | cut -d_ -f3-) /" $$figures; \
	done | tee $(PNR_DIR)/6_timing.figures

# FILL AND FINAL DATABASE
$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/6_timing.odb $(PNR_DIR)/9_eco.md5
	$(call run_step,9_eco,fill.tcl,ECO_CELLS=$(PNR_DIR)/1_cones_cells.csv)
	@cat $(PNR_DIR)/9_eco.figures

# Each mode is timed in a session of its own, as in the released flow.
$(PNR_DIR)/9_eco.modes: $(PNR_DIR)/9_eco.odb eco/report.tcl $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc)
	@for mode in $(MODES); do \
	  echo "9_eco_$$mode: log in $(PNR_DIR)/9_eco_$$mode.log"; \
	  STAGE=9_eco MODE=$$mode $(ECO_ENV) $(PNR) eco/report.tcl > $(PNR_DIR)/9_eco_$$mode.log 2>&1 || \
	    { tail -n 40 $(PNR_DIR)/9_eco_$$mode.log; exit 1; }; \
	done
	@for mode in $(MODES); do sed "s/^/$$mode /" $(PNR_DIR)/9_eco_$$mode.figures; done > $@
	@cat $@

# FINAL FILES
# The released scripts write the sign-off views from the ECO's database.
$(FINAL).def $(FINAL).v $(FINAL).lef $(FINAL).spef &: $(PNR_DIR)/9_eco.odb flow/views.tcl flow/settings.tcl
	@echo "views: log in $(PNR_DIR)/views.log"
	@$(ECO_ENV) $(PNR) flow/views.tcl > $(PNR_DIR)/views.log 2>&1 || { tail -n 40 $(PNR_DIR)/views.log; exit 1; }

$(FINAL).gds: $(FINAL).def flow/stream_gds.py
	@echo "gds: log in $(PNR_DIR)/gds.log"
	@$(KLAYOUT) -zz -r flow/stream_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(FINAL).def \
	  -rd gds_file=$@ > $(PNR_DIR)/gds.log 2>&1 || { tail -n 40 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }

.PHONY: eco-layout
eco-layout: $(PNR_DIR)/9_eco.modes $(foreach view,def v lef spef gds,$(FINAL).$(view))
