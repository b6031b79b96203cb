# OWN SIGN-OFF CHECKS
CHECKS_DIR := $(BUILD)/checks

# GRADE GUARD
# Every build folder names its grade in a file written before synthesis. Each
# own check first holds what it reads to the grade it runs for: constraints at
# the grade's core period, and netlists and layouts from the grade's folder.
GRADE_FILE := $(BUILD)/grade
CHECK_GRADE = $(PYTHON) scripts/check_grade.py --grade $(GRADE) --design $(DESIGN) --build $(BUILD)

$(GRADE_FILE): FORCE
	@$(PYTHON) scripts/check_grade.py --write $@ --grade $(GRADE) --design $(DESIGN)

$(SYNTH_DIR)/inputs.md5 check-depth check-vt check-scan check-macro-slack bench4 power-mbist: $(GRADE_FILE)

# The floorplan check's recipe stands in the flow's include, so its guard
# runs as a prerequisite.
.PHONY: check-floorplan-grade
check-floorplan: check-floorplan-grade
check-floorplan-grade: $(GRADE_FILE) $(CHECK_DEF)
	@$(CHECK_GRADE) --file $(CHECK_DEF)

# LINE BUFFER MACROS
# A grade with other line buffer macros names their master, their number and
# the files of their simulation model before this file is read.
BUFFER_MACRO ?= fakeram_256x64
BUFFER_MACROS ?= 14
BUFFER_MACRO_MODEL ?= tb/rze_tb_pkg.sv,tb/fakeram_256x64.sv

# The final file of the given suffix, else that of the furthest stage built
latest_stage = $(or $(wildcard $(PNR_DIR)/final.$(1)),$(lastword $(sort $(wildcard $(PNR_DIR)/[0-9]_*.$(1)))))

.PHONY: check-scan check-scan-fault check-macro-slack check-macro-slack-fault

# SCAN SHIFT
SCAN_NETLIST ?= $(call latest_stage,v)
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.csv
SCAN_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_PREPARE = $(PYTHON) scripts/scan_shift.py prepare --chains $(SCAN_CHAINS) --models $(SCAN_MODELS) \
	--macro-model $(BUFFER_MACRO)=$(BUFFER_MACRO_MODEL)

check-scan:
	@$(CHECK_GRADE) --file "$(SCAN_NETLIST)" --file $(SCAN_CHAINS)
	$(SCAN_PREPARE) --netlist "$(SCAN_NETLIST)" --work $(CHECKS_DIR)/scan
	$(call simulate_netlist,$(CHECKS_DIR)/scan,scan_tb)
	$(PYTHON) scripts/scan_shift.py judge --work $(CHECKS_DIR)/scan

# Stage 100 of chains 3 and 9 trade their scan inputs. Both chains keep their
# lengths, so only the bit sequences show the fault.
check-scan-fault:
	$(PYTHON) scripts/swap_scan_links.py --netlist "$(SCAN_NETLIST)" --chains $(SCAN_CHAINS) \
	  --output $(CHECKS_DIR)/scan_fault/swapped.v 3:100 9:100
	$(SCAN_PREPARE) --netlist $(CHECKS_DIR)/scan_fault/swapped.v --work $(CHECKS_DIR)/scan_fault
	$(call simulate_netlist,$(CHECKS_DIR)/scan_fault,scan_tb)
	$(PYTHON) scripts/scan_shift.py judge --work $(CHECKS_DIR)/scan_fault > $(CHECKS_DIR)/scan_fault.txt || true
	cat $(CHECKS_DIR)/scan_fault.txt
	grep -q '^scan shift check: FAIL' $(CHECKS_DIR)/scan_fault.txt
	grep -q '^scan shift: chain 3: .* differ' $(CHECKS_DIR)/scan_fault.txt
	grep -q '^scan shift: chain 9: .* differ' $(CHECKS_DIR)/scan_fault.txt

# MACRO SLACK
# The SPEF beside the DEF is read when there is one, else the placement
# estimate stands in.
MACRO_SLACK_DEF ?= $(call latest_stage,def)
MACRO_SLACK_SPEF ?= $(wildcard $(basename $(MACRO_SLACK_DEF)).spef)
MACRO_SLACK_MODES := func mbist

# Runs the timer for $$mode with $$sdc and sets failed. Only the PASS line
# passes, so a run that stops early fails with a line of its own.
MACRO_SLACK_RUN = \
	log=$(CHECKS_DIR)/macro_slack_$$mode.log; status=0; \
	MODE=$$mode SDC=$$sdc DEF="$(MACRO_SLACK_DEF)" SPEF="$(MACRO_SLACK_SPEF)" \
	  BUFFER_MACRO=$(BUFFER_MACRO) BUFFER_MACROS=$(BUFFER_MACROS) $(PNR_ENV) \
	  $(PNR) scripts/macro_slack.tcl > $$log 2>&1 || status=$$?; \
	grep -E '^(clocks|parasitics|macros|worst path|macro_slack_|macro slack check|\[ERROR|Error)' $$log || true; \
	if [ $$status -ne 0 ] || ! grep -q "^macro slack check $$mode: PASS" $$log; then \
	  failed=1; \
	  grep -q "^macro slack check $$mode: FAIL" $$log || \
	    echo "macro slack check $$mode: FAIL, the timer stopped with status $$status, see $$log"; \
	fi

check-macro-slack:
	@$(CHECK_GRADE) $(foreach mode,$(MACRO_SLACK_MODES),--sdc $(SDC_DIR)/$(mode).sdc) \
	  --file "$(MACRO_SLACK_DEF)" $(if $(MACRO_SLACK_SPEF),--file $(MACRO_SLACK_SPEF))
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for mode in $(MACRO_SLACK_MODES); do \
	  sdc=$(SDC_DIR)/$$mode.sdc; \
	  $(MACRO_SLACK_RUN); \
	done; \
	test $$failed -eq 0

MACRO_SLACK_TIGHT_SDC ?= tests/cases/macro_slack_tight.sdc

# The tight clock must fail the slack, and a count of one macro must fail on
# the grade's layout.
check-macro-slack-fault:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; mode=tight; sdc=$(MACRO_SLACK_TIGHT_SDC); \
	$(MACRO_SLACK_RUN); \
	test $$failed -eq 1
	grep -q '^macro slack check tight: FAIL, .* below 40 ps' $(CHECKS_DIR)/macro_slack_tight.log
	status=0; $(MAKE) --no-print-directory check-macro-slack MACRO_SLACK_MODES=func BUFFER_MACROS=1 \
	  MACRO_SLACK_DEF="$(MACRO_SLACK_DEF)" CHECKS_DIR=$(CHECKS_DIR)/macro_count > $(CHECKS_DIR)/macro_count.txt 2>&1 \
	  || status=$$?; \
	grep '^macro slack check' $(CHECKS_DIR)/macro_count.txt; test $$status -ne 0
	grep -q '^macro slack check func: FAIL, $(BUFFER_MACROS) macros in .*, expected 1$$' $(CHECKS_DIR)/macro_count.txt

# GRADE FAULTS
# Each guarded check runs for the fast grade with one input of the released
# grade, and must stop at its guard. The fast folder here holds only its grade
# file and stand-ins from tests/cases, so no fast build is needed. The released
# inputs are the netlists and DEF that CI synthesizes and places. The
# derivative runs at the released period, so its guard must refuse released
# constraints by their folder, which a few faults for the wide grade show.
GUARD_FAULT_DIR := $(BUILD)/grade_guard_fault
GUARD_FAULT_FAST := $(GUARD_FAULT_DIR)/fast
GUARD_FAULT_SYNTH ?= $(SYNTH_NETLIST)
GUARD_FAULT_PLACED ?= $(PNR_DIR)/5_global_place

# Each fault's goal and variables, and the guard's line for its wrong input
GUARD_FAULT_STANDIN := $(GUARD_FAULT_FAST)/standin
fault_macro_slack = check-macro-slack SDC_DIR=constraints MACRO_SLACK_DEF=$(GUARD_FAULT_STANDIN)/placed.def
guard_macro_slack = sdc constraints/func.sdc: clk_core 941 ps, the fast grade's is 833 ps
fault_vt = check-vt EQ_NETLIST=$(GUARD_FAULT_PLACED).v
guard_vt = input $(GUARD_FAULT_PLACED).v: lies in $(BUILD), whose grade file names released
fault_depth = check-depth DEPTH_NETLIST=$(GUARD_FAULT_SYNTH)
guard_depth = input $(GUARD_FAULT_SYNTH): lies in $(BUILD), whose grade file names released
fault_scan = check-scan SCAN_NETLIST=$(GUARD_FAULT_PLACED).v SCAN_CHAINS=$(GUARD_FAULT_STANDIN)/scan_chains.csv
guard_scan = input $(GUARD_FAULT_PLACED).v: lies in $(BUILD), whose grade file names released
fault_floorplan = check-floorplan CHECK_DEF=$(GUARD_FAULT_PLACED).def
guard_floorplan = input $(GUARD_FAULT_PLACED).def: lies in $(BUILD), whose grade file names released
fault_bench4 = bench4 BENCH4_PERIOD_NS=0.941
guard_bench4 = bench period 0.941 ns: clk_core 941 ps, the fast grade's is 833 ps
fault_power_mbist = power-mbist SIGNOFF_CONFIG=signoff/rze.toml
guard_power_mbist = sign-off design design.json: not the fast grade's design_fast.json

GUARD_FAULT_WIDE_STANDIN := $(GUARD_FAULT_DIR)/wide/standin
fault_wide_macro_slack = check-macro-slack SDC_DIR=constraints MACRO_SLACK_DEF=$(GUARD_FAULT_WIDE_STANDIN)/placed.def
guard_wide_macro_slack = sdc constraints/func.sdc: not in the wide grade's constraints_wide
fault_wide_depth = check-depth DEPTH_NETLIST=$(GUARD_FAULT_SYNTH)
guard_wide_depth = input $(GUARD_FAULT_SYNTH): lies in $(BUILD), whose grade file names released
fault_wide_power_mbist = power-mbist SIGNOFF_CONFIG=signoff/rze.toml
guard_wide_power_mbist = sign-off design design.json: not the wide grade's design_wide.json

# $(1) fault, $(2) grade
define guard_fault
	@echo "guard fault $(1): make GRADE=$(2) $(fault_$(1))"
	@status=0; $(MAKE) --no-print-directory GRADE=$(2) BUILD=$(GUARD_FAULT_DIR)/$(2) $(fault_$(1)) \
	  > $(GUARD_FAULT_DIR)/$(1).txt 2>&1 || status=$$?; \
	grep '^grade check: FAIL' $(GUARD_FAULT_DIR)/$(1).txt || true; \
	test $$status -ne 0 || { echo "guard fault $(1): the check passed"; exit 1; }
	@grep -q "^grade check: FAIL  $(guard_$(1))" $(GUARD_FAULT_DIR)/$(1).txt || \
	  { echo "guard fault $(1): no guard line for the wrong input"; exit 1; }
	@grep -q '^grade check: FAIL, ' $(GUARD_FAULT_DIR)/$(1).txt
endef

.PHONY: grade-guard-faults
grade-guard-faults: $(GRADE_FILE)
	@test "$(GRADE)" = released || { echo "guard faults: run with GRADE=released, not $(GRADE)"; exit 1; }
	rm -rf $(GUARD_FAULT_DIR)
	mkdir -p $(GUARD_FAULT_STANDIN)
	cp tests/cases/grade_placed.def $(GUARD_FAULT_STANDIN)/placed.def
	cp tests/cases/grade_scan_chains.csv $(GUARD_FAULT_STANDIN)/scan_chains.csv
	$(call guard_fault,macro_slack,fast)
	$(call guard_fault,vt,fast)
	$(call guard_fault,depth,fast)
	$(call guard_fault,scan,fast)
	$(call guard_fault,floorplan,fast)
	$(call guard_fault,bench4,fast)
	$(call guard_fault,power_mbist,fast)
	mkdir -p $(GUARD_FAULT_WIDE_STANDIN)
	cp tests/cases/grade_placed.def $(GUARD_FAULT_WIDE_STANDIN)/placed.def
	$(call guard_fault,wide_macro_slack,wide)
	$(call guard_fault,wide_depth,wide)
	$(call guard_fault,wide_power_mbist,wide)

# RELEASE NETLIST
# The released grade must synthesize to release 1.0's netlist, whose md5 the
# digest file holds. Another version of the synthesis tool writes another
# netlist, and then an equivalence proof against release 1.0's RTL has to take
# the place of this check.
RELEASE_DIGEST := tests/cases/release_netlist.md5
RELEASE_NETLIST ?= $(SYNTH_NETLIST)
RELEASE_FAULT_DIR := $(BUILD)/release_netlist_fault

.PHONY: check-release-netlist check-release-netlist-fault

ifeq ($(GRADE),released)
check-release-netlist: $(RELEASE_NETLIST)
endif
check-release-netlist:
	@test "$(GRADE)" = released || { echo "release netlist check: FAIL, grade $(GRADE) has no release netlist"; exit 1; }
	@digest=$$(grep -Ev '^(#|$$)' $(RELEASE_DIGEST) | cut -d ' ' -f 1); \
	actual=$$(md5sum < $(RELEASE_NETLIST) | cut -d ' ' -f 1); \
	echo "release netlist: $(RELEASE_NETLIST) md5 $$actual"; \
	echo "release 1.0:     md5 $$digest"; \
	if ! [[ $$digest =~ ^[0-9a-f]{32}$$ ]]; then echo "release netlist check: FAIL, no single digest in $(RELEASE_DIGEST)"; exit 1; fi; \
	if [ "$$actual" != "$$digest" ]; then echo "release netlist check: FAIL, the netlist differs from release 1.0's"; exit 1; fi; \
	echo "release netlist check: PASS, equal to release 1.0's"

# One inverter of a copy takes the next drive strength, which the check must
# find. The fast grade must be refused without a netlist.
check-release-netlist-fault: $(RELEASE_NETLIST)
	rm -rf $(RELEASE_FAULT_DIR)
	mkdir -p $(RELEASE_FAULT_DIR)
	sed '0,/^  INVx1_ASAP7_75t_L /s//  INVx2_ASAP7_75t_L /' $(RELEASE_NETLIST) > $(RELEASE_FAULT_DIR)/rze.v
	changed=$$(diff $(RELEASE_NETLIST) $(RELEASE_FAULT_DIR)/rze.v | grep -c '^>' || true); \
	echo "lines changed in the copy: $$changed"; test "$$changed" = 1
	status=0; $(MAKE) --no-print-directory check-release-netlist RELEASE_NETLIST=$(RELEASE_FAULT_DIR)/rze.v \
	  > $(RELEASE_FAULT_DIR)/cell.txt 2>&1 || status=$$?; \
	cat $(RELEASE_FAULT_DIR)/cell.txt; test $$status -ne 0
	grep -q '^release netlist check: FAIL, the netlist differs' $(RELEASE_FAULT_DIR)/cell.txt
	status=0; $(MAKE) --no-print-directory check-release-netlist GRADE=fast BUILD=$(RELEASE_FAULT_DIR)/fast \
	  > $(RELEASE_FAULT_DIR)/grade.txt 2>&1 || status=$$?; \
	cat $(RELEASE_FAULT_DIR)/grade.txt; test $$status -ne 0
	grep -q '^release netlist check: FAIL, grade fast has no release netlist' $(RELEASE_FAULT_DIR)/grade.txt

# FROZEN SOURCES
# Release 1.2 changes the design only through the patches in eco/, release
# 1.3 adds spare cells by the scripts in spare/, and release 1.4 changes
# metal by the scripts in metal/, so the released RTL, bench, constraints,
# layout scripts and synthesis script and the scripts of releases 1.2 and 1.3
# keep the content that the digest file lists. The derivative's changed
# modules in wide/rtl join them at its RTL freeze. The digest file is written
# by 'make frozen-sources-digest'; its lines for the released files were made
# at release 1.1, those of eco/ at release 1.3, those of spare/ at release 1.4
# and those of wide/rtl at the derivative's RTL freeze.
FROZEN_DIGEST := tests/cases/frozen_sources.md5
FROZEN_ROOT ?= .
FROZEN_FAULT_DIR := $(BUILD)/frozen_sources_fault
frozen_list = cd $(1) && md5sum $$(find rtl tb constraints flow eco spare wide/rtl -type f -not -path '*/__pycache__/*' | sort) tools/synth.tcl

.PHONY: frozen-sources-digest check-frozen-sources check-frozen-sources-fault
frozen-sources-digest:
	{ echo '# generated by make frozen-sources-digest'; $(call frozen_list,.); } > $(FROZEN_DIGEST)

check-frozen-sources:
	@mkdir -p $(BUILD)
	@($(call frozen_list,$(FROZEN_ROOT))) > $(BUILD)/frozen_sources.txt
	@if grep -v '^#' $(FROZEN_DIGEST) | diff - $(BUILD)/frozen_sources.txt > $(BUILD)/frozen_sources.diff; then \
	  echo "frozen sources check: PASS, $$(wc -l < $(BUILD)/frozen_sources.txt) files as listed in $(FROZEN_DIGEST)"; \
	else \
	  sed -n 's/^[<>] [0-9a-f]*  /changed, added or removed: /p' $(BUILD)/frozen_sources.diff | sort -u; \
	  echo "frozen sources check: FAIL, the frozen files differ from $(FROZEN_DIGEST)"; exit 1; \
	fi

# Copies of the frozen files, one with a line added to the RTL package, one
# with a line added to release 1.2's RTL patch, one with a line added to
# release 1.3's spare plan and one with a line added to the derivative's line
# buffer
frozen_copy = rm -rf $(1) && mkdir -p $(1)/tools $(1)/wide && cp -r rtl tb constraints flow eco spare $(1)/ && \
  cp -r wide/rtl $(1)/wide/ && cp tools/synth.tcl $(1)/tools/

# $(1) the copy's folder, $(2) the changed file
define frozen_fault
	$(call frozen_copy,$(1))
	echo '# added' >> $(1)/$(2)
	status=0; $(MAKE) --no-print-directory check-frozen-sources FROZEN_ROOT=$(1) \
	  BUILD=$(1).build > $(1).txt 2>&1 || status=$$?; \
	cat $(1).txt; test $$status -ne 0
	grep -q '^changed, added or removed: $(2)' $(1).txt
	grep -q '^frozen sources check: FAIL' $(1).txt
endef

check-frozen-sources-fault:
	rm -rf $(FROZEN_FAULT_DIR)
	mkdir -p $(FROZEN_FAULT_DIR)
	$(call frozen_fault,$(FROZEN_FAULT_DIR)/rtl,rtl/rze_pkg.sv)
	$(call frozen_fault,$(FROZEN_FAULT_DIR)/eco,eco/rtl.patch)
	$(call frozen_fault,$(FROZEN_FAULT_DIR)/spare,spare/plan.py)
	$(call frozen_fault,$(FROZEN_FAULT_DIR)/wide,wide/rtl/rze_linebuf.sv)

# HAND-OFF VIEWS
.PHONY: check-views check-views-fault check-views-sdc-fault

# Runs the timer on one SDC: $(1) the SDC, $(2) its report, $(3) 1 where the
# file must stand alone, $(4) the netlist, $(5) the parasitics or nothing. A
# session that stops leaves its report short, which the check counts as not
# judged. A grade with another macro names its own session script.
VIEW_SDC_TIME ?= flow/views_sdc_time.tcl
view_sdc_session = rm -f $(2) $(2).sdc; \
	VIEW_SDC=$(1) SDC_REPORT=$(2) SDC_STANDALONE=$(3) VIEW_NETLIST=$(4) VIEW_SPEF=$(5) $(PNR_ENV) \
	  $(PNR) $(VIEW_SDC_TIME) > $(2).log 2>&1 || echo "timer session on $(1) stopped, see $(2).log"

# Each mode is timed twice on the hand-off netlist and parasitics, from the
# grade's own SDC with the sign-off helper and from the stand-alone SDC in
# the folder $(1) without it. The LEF and the pin plan must be those of the
# release that VIEWS_RELEASE records, release 1.0's for the released grades.
# A grade whose outline no release has yet leaves VIEWS_RELEASE empty and
# says so in VIEWS_OPTIONS, which also holds the grade's further checks.
VIEWS_PLAN ?= flow/pin_plan.csv
VIEWS_OUTLINE ?= flow/outline.tcl
VIEWS_RELEASE ?= tests/cases/views_release.txt
VIEWS_OPTIONS ?=
VIEW_SDC_CHECKS = $(PNR_DIR)/views/sdc_check
define view_sdc_sessions
	@rm -rf $(VIEW_SDC_CHECKS)
	@mkdir -p $(VIEW_SDC_CHECKS)
	@for mode in $(MODES); do \
	  $(call view_sdc_session,$(SDC_DIR)/$$mode.sdc,$(VIEW_SDC_CHECKS)/$$mode.helper,0,$(VIEWS_DIR)/$(TOP).v,$(VIEWS_DIR)/$(TOP)_ss.spef); \
	  $(call view_sdc_session,$(1)/$$mode.sdc,$(VIEW_SDC_CHECKS)/$$mode.standalone,1,$(VIEWS_DIR)/$(TOP).v,$(VIEWS_DIR)/$(TOP)_ss.spef); \
	done
endef
CHECK_VIEW_SDC = $(PYTHON) scripts/check_views.py --plan $(VIEWS_PLAN) --outline $(VIEWS_OUTLINE) \
	--sdc-sessions $(VIEW_SDC_CHECKS) --against-helper

check-views:
	$(call view_sdc_sessions,$(VIEWS_DIR))
	$(CHECK_VIEW_SDC) --views $(VIEWS_DIR) --macro-lef $(PLATFORM_DIR)/lef/$(BUFFER_MACRO).lef --macro $(BUFFER_MACRO) \
	  --def $(FINAL).def $(if $(VIEWS_RELEASE),--release $(VIEWS_RELEASE)) $(VIEWS_OPTIONS)

# The clk_core reference pin of the func SDC is swapped for that of shift,
# which the comparison with the helper must find. This needs a layout, so CI
# does not run it.
VIEW_SDC_FAULT = $(PNR_DIR)/views/sdc_fault

check-views-sdc-fault:
	@rm -rf $(VIEW_SDC_FAULT)
	@mkdir -p $(VIEW_SDC_FAULT)
	@core() { grep -m1 -o 'clock clk_core -reference_pin \[get_pins {[^}]*}\]' $$1; }; \
	func=$$(core $(VIEWS_DIR)/func.sdc); other=$$(core $(VIEWS_DIR)/shift.sdc); \
	test -n "$$func" -a -n "$$other" -a "$$func" != "$$other"; \
	FROM="$$func" TO="$$other" perl -pe 's/\Q$$ENV{FROM}\E/$$ENV{TO}/g' $(VIEWS_DIR)/func.sdc > $(VIEW_SDC_FAULT)/func.sdc; \
	! cmp -s $(VIEWS_DIR)/func.sdc $(VIEW_SDC_FAULT)/func.sdc; \
	cp $(VIEWS_DIR)/mbist.sdc $(VIEWS_DIR)/shift.sdc $(VIEW_SDC_FAULT)/
	$(call view_sdc_sessions,$(VIEW_SDC_FAULT))
	! $(CHECK_VIEW_SDC) --netlist $(VIEWS_DIR)/$(TOP).v --sdc $(foreach mode,$(MODES),$(VIEW_SDC_FAULT)/$(mode).sdc) \
	  > $(VIEW_SDC_FAULT)/check.txt
	cat $(VIEW_SDC_FAULT)/check.txt
	grep -q '^views check: sdc func: reference pins clk_core at .*, with the helper clk_core at ' $(VIEW_SDC_FAULT)/check.txt
	grep -q '^views check: sdc func: slack of ' $(VIEW_SDC_FAULT)/check.txt
	grep -q '^views check: sdc mbist: clk_core at ' $(VIEW_SDC_FAULT)/check.txt

# The small views pass as they stand. One pin moved by 0.48 um and one
# missing setup arc must each fail, and the moved pin makes the LEF differ
# from the one that the small release records.
CHECK_SMALL_VIEWS = $(PYTHON) scripts/check_views.py --plan tests/cases/views_plan.csv --outline flow/outline.tcl \
	--netlist tests/cases/views_small.v --release tests/cases/views_small_release.txt

# The small stand-alone SDC is read alone on a small netlist. One that still
# sources the helper and one whose reference pin is not in the netlist must
# each fail.
VIEW_SDC_FAULTS = $(CHECKS_DIR)/views_sdc
CHECK_SMALL_SDC = $(PYTHON) scripts/check_views.py --plan tests/cases/views_plan.csv --outline flow/outline.tcl \
	--netlist tests/cases/views_small.v --sdc-sessions $(VIEW_SDC_FAULTS) --sdc

check-views-fault:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_SMALL_VIEWS) --lef tests/cases/views_small.lef --liberty tests/cases/views_small.lib
	! $(CHECK_SMALL_VIEWS) --lef tests/cases/views_moved_pin.lef --liberty tests/cases/views_small.lib \
	  > $(CHECKS_DIR)/views_moved_pin.txt
	cat $(CHECKS_DIR)/views_moved_pin.txt
	grep -q '^views check: LEF pin in_data\[1\] on M5 at (92.460, 0.042) on the south edge, plan: M5 at x 91.980' \
	  $(CHECKS_DIR)/views_moved_pin.txt
	grep -q "^views check: lef tests/cases/views_moved_pin.lef content digest a504b1ede9448de2, the release's 62a3b8ffbfec884d$$" \
	  $(CHECKS_DIR)/views_moved_pin.txt
	grep -q '^views check: FAIL, 2 faults$$' $(CHECKS_DIR)/views_moved_pin.txt
	! $(CHECK_SMALL_VIEWS) --lef tests/cases/views_small.lef --liberty tests/cases/views_missing_arc.lib \
	  > $(CHECKS_DIR)/views_missing_arc.txt
	cat $(CHECKS_DIR)/views_missing_arc.txt
	grep -q '^views check: rze_func_ss: in_valid has no setup_rising arc to clk_core$$' $(CHECKS_DIR)/views_missing_arc.txt
	grep -q '^views check: FAIL, 1 fault$$' $(CHECKS_DIR)/views_missing_arc.txt
	@rm -rf $(VIEW_SDC_FAULTS)
	@mkdir -p $(VIEW_SDC_FAULTS)
	@for case in small helper missing_pin; do \
	  $(call view_sdc_session,tests/cases/views_sdc_$$case.sdc,$(VIEW_SDC_FAULTS)/views_sdc_$$case.standalone,1,tests/cases/views_sdc_small.v,); \
	done
	$(CHECK_SMALL_SDC) tests/cases/views_sdc_small.sdc
	! $(CHECK_SMALL_SDC) tests/cases/views_sdc_helper.sdc > $(CHECKS_DIR)/views_sdc_helper.txt
	cat $(CHECKS_DIR)/views_sdc_helper.txt
	grep -q '^views check: tests/cases/views_sdc_helper.sdc:16 sources a file: source /opt/signoff/sdc.tcl$$' \
	  $(CHECKS_DIR)/views_sdc_helper.txt
	grep -q "^views check: sdc views_sdc_helper: after reading, the session holds the helper's at_mean_arrival" \
	  $(CHECKS_DIR)/views_sdc_helper.txt
	! $(CHECK_SMALL_SDC) tests/cases/views_sdc_missing_pin.sdc > $(CHECKS_DIR)/views_sdc_missing_pin.txt
	cat $(CHECKS_DIR)/views_sdc_missing_pin.txt
	grep -q "^views check: sdc views_sdc_missing_pin: reading gave .*pin 'valid_q_reg/CLK' not found" \
	  $(CHECKS_DIR)/views_sdc_missing_pin.txt
	grep -q '^views check: sdc views_sdc_missing_pin: the timer stopped: ' $(CHECKS_DIR)/views_sdc_missing_pin.txt

# SPARE CELLS
# The spare layout against the plan's rules: reach and mix, ties, spare flop
# clocks, chains, and the committed spare map against the database. Release
# 1.0's chain order sets the strips, and the DEFs of releases 1.0 and 1.2 give
# the registers that each touched leaf has gained since release 1.0. A grade
# with spares of its own names its files, leaves out the earlier DEFs where
# it has none, and gives its macro, channels, clock gates and chain rules in
# SPARE_OPTIONS.
SPARE_DEF ?= $(PNR_DIR)/final.def
SPARE_MAP ?= spare/spare_map.csv
SPARE_CHAINS ?= $(PNR_DIR)/scan_chains.csv
SPARE_STRIPS ?= build/pnr/scan_chains.csv
SPARE_BASE_DEF ?= build/pnr/final.def
SPARE_START_DEF ?= build/eco/pnr/final.def
SPARE_LEFS ?= $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/$(BUFFER_MACRO).lef
SPARE_OPTIONS ?=
CHECK_SPARES = $(PYTHON) scripts/check_spares.py

.PHONY: check-spares check-spares-fault

check-spares: $(GRADE_FILE)
	@$(CHECK_GRADE) --file $(SPARE_DEF) --file $(SPARE_CHAINS)
	$(CHECK_SPARES) all --def $(SPARE_DEF) --map $(SPARE_MAP) --chain-file $(SPARE_CHAINS) \
	  --strips-from $(SPARE_STRIPS) $(if $(SPARE_BASE_DEF),--base-def $(SPARE_BASE_DEF)) \
	  $(if $(SPARE_START_DEF),--start-def $(SPARE_START_DEF)) --lef $(SPARE_LEFS) $(SPARE_OPTIONS)

# SPARE FAULTS
# The small case passes every check with limits scaled to its size. Each
# planted fault is a copy of it in its own folder and must fail its check
# with its own line. A grade with a case of its own names its fault target.
SPARE_FAULTS ?= check-spares-fault-small

check-spares-fault: $(SPARE_FAULTS)

SPARE_CASE := tests/cases/spare
SPARE_FAULT_DIR := $(CHECKS_DIR)/spare_faults

# $(1) check, $(2) case folder
small_spares = $(CHECK_SPARES) $(1) --def $(2)/spare.def --map $(2)/spare_map.csv --chain-file $(2)/scan_chains.csv \
	--strips-from $(SPARE_CASE)/base_chains.csv --reach-row 22 --reach-channel 25 \
	--chains 2 --per-chain 2 --flops 4 --ungated-min 2 --ring 1 --lef $(SPARE_CASE)/cells.lef

# $(1) fault, $(2) check, $(3) exit status: 1 for a failed check, 2 for an
# input that cannot be read
define spare_fault
	@echo "spare fault $(1): $(2)"
	@status=0; $(call small_spares,$(2),$(SPARE_FAULT_DIR)/$(1)) > $(SPARE_FAULT_DIR)/$(1).txt 2>&1 || status=$$?; \
	cat $(SPARE_FAULT_DIR)/$(1).txt; \
	test $$status -eq $(3) || { echo "spare fault $(1): exit status $$status, expected $(3)"; exit 1; }
	@grep -q '^spare [a-z]* check: FAIL, ' $(SPARE_FAULT_DIR)/$(1).txt
endef

.PHONY: check-spares-fault-small
check-spares-fault-small:
	rm -rf $(SPARE_FAULT_DIR)
	$(PYTHON) $(SPARE_CASE)/make_faults.py --output $(SPARE_FAULT_DIR)
	$(call small_spares,all,$(SPARE_FAULT_DIR)/good) --base-def $(SPARE_FAULT_DIR)/good/base.def \
	  --start-def $(SPARE_FAULT_DIR)/good/start.def --added-report 2 > $(SPARE_FAULT_DIR)/good.txt \
	  || { cat $(SPARE_FAULT_DIR)/good.txt; exit 1; }
	cat $(SPARE_FAULT_DIR)/good.txt
	test $$(grep -c '^spare [a-z]* check: PASS, ' $(SPARE_FAULT_DIR)/good.txt) -eq 5
	grep -q '^spare clocks: leaf clknet_0__0101_: 3 registers, 3 added since the base (2 in the start DEF, 1 new)$$' \
	  $(SPARE_FAULT_DIR)/good.txt
	$(call spare_fault,missing_xor,reach,1)
	grep -q '^spare reach: cluster c01 has 0 xor of 1$$' $(SPARE_FAULT_DIR)/missing_xor.txt
	$(call spare_fault,far_cell,reach,1)
	grep -q '^spare reach: _0300_ at (58.000, 21.600) row: 35.280 um from c01, limit 22 um$$' $(SPARE_FAULT_DIR)/far_cell.txt
	$(call spare_fault,overloaded_tie,ties,1)
	grep -q '^spare ties: spare_c00_tie0 drives 17 pins on net spare_c00_lo0, limit 16$$' $(SPARE_FAULT_DIR)/overloaded_tie.txt
	grep -q '^spare ties: spare_c00_xor0 B floats$$' $(SPARE_FAULT_DIR)/overloaded_tie.txt
	$(call spare_fault,mbist_leaf,clocks,1)
	grep -q '^spare clocks: spare_f00 on leaf _0103_ behind u_mbist_gate.u_cell (mbist), which spares must not use$$' \
	  $(SPARE_FAULT_DIR)/mbist_leaf.txt
	$(call spare_fault,crowded_leaf,clocks,1)
	grep -q '^spare clocks: leaf clknet_1_0_clk_core carries 3 spare flops (spare_f00, spare_f01, spare_f02), limit 2$$' \
	  $(SPARE_FAULT_DIR)/crowded_leaf.txt
	$(call spare_fault,extra_spare,chains,1)
	grep -q '^spare chains: chain 0 holds 3 spare flops, expected 2$$' $(SPARE_FAULT_DIR)/extra_spare.txt
	$(call spare_fault,swapped_link,chains,1)
	grep -q '^spare chains: chain 0 reaches port scan_in\[1\], not scan_in\[0\]$$' $(SPARE_FAULT_DIR)/swapped_link.txt
	$(call spare_fault,chain_file_order,chains,1)
	grep -q '^spare chains: chain 0 position 1: DEF spare_f00, chain file u_stripe_ctrl.line_q\[1\]' \
	  $(SPARE_FAULT_DIR)/chain_file_order.txt
	$(call spare_fault,map_edits,map,1)
	grep -q "^spare map: spare_c00_nand1 x_um: map '13.100', DEF '13.000'$$" $(SPARE_FAULT_DIR)/map_edits.txt
	grep -q '^spare map: spare_c02_tie1 is in the DEF and not in the map$$' $(SPARE_FAULT_DIR)/map_edits.txt
	$(call spare_fault,missing_map,map,2)
	grep -q '^spare map check: FAIL, cannot read map .*/missing_map/spare_map.csv: No such file or directory$$' \
	  $(SPARE_FAULT_DIR)/missing_map.txt
	$(call spare_fault,cut_def,all,2)
	test $$(grep -c '^spare [a-z]* check: FAIL, .*/cut_def/spare.def: NETS has no END$$' $(SPARE_FAULT_DIR)/cut_def.txt) -eq 5
	$(call spare_fault,unparsed_component,reach,2)
	grep -q '^spare reach check: FAIL, .*/unparsed_component/spare.def:22: unparsed in COMPONENTS: _0302_ ' \
	  $(SPARE_FAULT_DIR)/unparsed_component.txt
