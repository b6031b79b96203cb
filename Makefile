SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := ci

TOP := rze

# SPEED GRADE
# GRADE=released builds release 1.0's design at 1.0625 GHz, GRADE=fast the
# speed grade 1.2 GHz, GRADE=wide the derivative with seven 256x128
# line-buffer macros, GRADE=lp release 1.6 (release 1.4's function with clock
# gates), and GRADE=lpfix, widefix and fastfix release 1.7, the three
# delivered designs with the ring valid and status word fixes of fix/. The
# layout stages of releases 1.2 to 1.4 (eco/, spare/ and metal/) are not
# built here; their patches make release 1.4's sources. Each
# grade has its own design description, constraints, sign-off configuration
# and build folder, so the grades' databases stand side by side. The fast grade's files are written by scripts/grade_files.py, and
# its layout settings stand in flow/grade_fast.tcl.
GRADE ?= released
ifeq ($(GRADE),released)
DESIGN := design.json
SDC_DIR := constraints
SIGNOFF_CONFIG := signoff/rze.toml
BUILD := build
GRADE_TCL :=
else ifeq ($(GRADE),fast)
DESIGN := design_fast.json
SDC_DIR := constraints_fast
SIGNOFF_CONFIG := signoff/rze_fast.toml
BUILD := build/fast
GRADE_TCL := flow/grade_fast.tcl
else ifeq ($(GRADE),wide)
DESIGN := design_wide.json
SDC_DIR := constraints_wide
SIGNOFF_CONFIG := signoff/rze_wide.toml
BUILD := build/wide
PNR_DIR := $(BUILD)/pnr
GRADE_TCL := wide/settings.tcl
else ifeq ($(GRADE),lp)
DESIGN := design_lp.json
SDC_DIR := constraints
SIGNOFF_CONFIG := signoff/rze_lp.toml
BUILD := build/lp
PNR_DIR := $(BUILD)/pnr
GRADE_TCL := lp/settings.tcl
SIGNOFF_VARS := -D lp_build=$(BUILD)
else ifeq ($(GRADE),lpfix)
DESIGN := design_lpfix.json
SDC_DIR := constraints
SIGNOFF_CONFIG := signoff/rze_lpfix.toml
BUILD := build/lpfix
PNR_DIR := $(BUILD)/pnr
GRADE_TCL := lp/settings.tcl
SIGNOFF_VARS := -D lp_build=$(BUILD)
FIX_BASE := lp
FIX_BASE_DESIGN := design_lp.json
LP_TB_PATCHES := lp/tb.patch fix/tb_lp.patch
SPARE_MAP := fix/spare_map_lp.csv
else ifeq ($(GRADE),widefix)
DESIGN := design_widefix.json
SDC_DIR := constraints_wide
SIGNOFF_CONFIG := signoff/rze_widefix.toml
BUILD := build/widefix
PNR_DIR := $(BUILD)/pnr
GRADE_TCL := wide/settings.tcl
FIX_BASE := wide
FIX_BASE_DESIGN := design_wide.json
WIDE_TB_PATCHES := wide/tb.patch fix/tb_wide.patch
SPARE_MAP := fix/spare_map_wide.csv
IR_DIRS := build/signoff/rze_widefix/ir $(BUILD)/signoff-mbist/ir
else ifeq ($(GRADE),fastfix)
DESIGN := design_fastfix.json
SDC_DIR := constraints_fast
SIGNOFF_CONFIG := signoff/rze_fastfix.toml
BUILD := build/fastfix
GRADE_TCL := fix/grade_fast.tcl
FIX_BASE := fast
FIX_BASE_DESIGN := design_fast.json
else
$(error GRADE is released, fast, wide, lp, lpfix, widefix or fastfix, not $(GRADE))
endif
export FLOW_HOME ?= /opt/orfs/flow

# build may be a link into the machine's cache, whose folder a fresh machine lacks.
$(shell mkdir -p "$$(readlink -m $(BUILD))")

# SOURCES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC_FUNC := $(SDC_DIR)/func.sdc
SDC_MBIST := $(SDC_DIR)/mbist.sdc
SDC_SHIFT := $(SDC_DIR)/shift.sdc

# RESULTS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQ_DIR := $(BUILD)/eq

# A stamp is rewritten only when the md5 of its inputs or the given text
# changes, so stages follow content and not file dates.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
include tools/sim.mk
include tools/bench4.mk
include metal/sources.mk
ifeq ($(GRADE),wide)
include wide/wide.mk
else ifeq ($(GRADE),lp)
include lp/lp.mk
else ifeq ($(GRADE),lpfix)
include fix/fix.mk
include lp/lp.mk
else ifeq ($(GRADE),widefix)
include fix/fix.mk
include wide/wide.mk
else ifeq ($(GRADE),fastfix)
include fix/fix.mk
include flow/flow.mk
else
include flow/flow.mk
endif
include scripts/checks.mk
include scripts/power.mk
include model/cases.mk

# The layout flow names its last netlist and its placed DEF. Without them,
# equivalence and the early check take the synthesized netlist.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EARLY_INPUT ?= $(SYNTH_NETLIST)
SIGNOFF_INPUTS ?= $(foreach view,def gds v spef,$(BUILD)/pnr/final.$(view))
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

$(EQ_DIR)/inputs.md5: $(EQ_NETLIST) $(SYNTH_NETLIST)

.PHONY: synth eq bench early ci signoff clean model-test check-depth check-depth-fault check-vt check-vt-fault FORCE
FORCE:

synth: $(SYNTH_NETLIST)

eq: $(EQ_DIR)/pass

bench:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j 4 --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j 4 --early $(EARLY_INPUT) --out $(BUILD)/signoff-early

# CI
# Every step runs even after one fails, so a landing shows all its faults.
# The first steps make the patched sources that several grades read, and the
# lanes then run side by side, each its steps in order. A lane holds one
# sign-off run of four jobs or one layout at a time. The derivative's layout
# of eight threads opens its lane while the light checks open another, to
# keep within the machine's 15 cores.
CI_FIRST := ci-sources
CI_LANE_layouts := wide-place ci-lp-place ci-lp-gate-slack-fault place-ci eq early check-floorplan check-floorplan-faults check-depth check-vt \
                   check-scan check-scan-fault check-macro-slack check-macro-slack-fault grade-guard-faults \
                   check-release-netlist check-release-netlist-fault
CI_LANE_checks := check-grade-files check-grade-files-fault bench4 bench4-fault model-test check-cases check-cases-fault \
                  check-depth-fault check-vt-fault check-views-fault check-frozen-sources check-frozen-sources-fault \
                  check-spares-fault wide-spares-fault power-breakdown-fault bench
CI_LANE_benches := fast-bench wide-bench wide-bench-fault ci-lp-bench ci-lp-gate-faults fix-tests-faults
CI_LANES := layouts checks benches
CI_STEPS := $(CI_FIRST) $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
CI_LOGS := build/ci

ci:
	@MAKE='$(MAKE)' bash scripts/ci_lanes.sh --logs $(CI_LOGS) --first '$(CI_FIRST)' \
	  $(foreach lane,$(CI_LANES),'$(lane): $(CI_LANE_$(lane))')

# Every make call stamps the patched sources again, and two lanes doing so at
# once clash over the stamp. Under CI_SOURCES_MADE, which the lanes set, a
# grade's make therefore takes them as made by ci-sources.
CI_SOURCES := eco-src metal-src wide-src wide-tb-start wide-tb-src lp-tb-start lp-tb-src fix-src fix-rtl-start
GRADE_MAKE = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory $(if $(CI_SOURCES_MADE),$(addprefix -o ,$(CI_SOURCES)))

# Release 1.4's patched RTL and bench, and release 1.7's patched RTL and
# benches. CI runs the delivered designs, which are release 1.7's.
.PHONY: ci-sources
ci-sources:
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory metal-src
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory GRADE=widefix fix-src wide-tb-src
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory GRADE=lpfix fix-src lp-tb-src
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory GRADE=fastfix fix-src

# The 1.2 GHz grade's bench, coverage and mutants, and the new tests of
# release 1.7 on each base's RTL, where they must fail
.PHONY: fast-bench fix-tests-faults
fast-bench:
	$(GRADE_MAKE) GRADE=fastfix bench

fix-tests-faults:
	$(GRADE_MAKE) GRADE=lpfix fix-tests-fault
	$(GRADE_MAKE) GRADE=widefix fix-tests-fault
	$(GRADE_MAKE) GRADE=fastfix fix-tests-fault

# The derivative's bench, coverage and mutants, and its row-start fault
.PHONY: wide-bench wide-bench-fault
wide-bench:
	$(GRADE_MAKE) GRADE=widefix bench

wide-bench-fault:
	$(GRADE_MAKE) GRADE=widefix rowstart-fault

# The derivative's spare check on its small case and planted faults
.PHONY: wide-spares-fault
wide-spares-fault:
	$(GRADE_MAKE) GRADE=widefix check-spares-fault-wide

# The derivative's layout through global placement, with equivalence, the
# early sign-off, and the floorplan check and its faults on that database
WIDE_PLACED := build/widefix/pnr/5_global_place

.PHONY: wide-place
wide-place:
	$(GRADE_MAKE) GRADE=widefix place-ci eq early check-floorplan \
	  check-floorplan-faults EQ_NETLIST=$(WIDE_PLACED).v EARLY_INPUT=$(WIDE_PLACED).def CHECK_DEF=$(WIDE_PLACED).def

# The power recovery level's layout through global placement, with
# equivalence, the early sign-off, the floorplan check and the planted case
# of the gate enable check on that database, its bench with the gate
# assertions and mutants, and its planted gates
LP_PLACED := build/lpfix/pnr/5_global_place

.PHONY: ci-lp-place ci-lp-gate-slack-fault ci-lp-bench ci-lp-gate-faults
ci-lp-place:
	$(GRADE_MAKE) GRADE=lpfix place-ci eq early check-floorplan check-floorplan-faults CHECK_DEF=$(LP_PLACED).def

ci-lp-gate-slack-fault:
	$(GRADE_MAKE) GRADE=lpfix check-gate-slack-fault

ci-lp-bench:
	$(GRADE_MAKE) GRADE=lpfix bench

ci-lp-gate-faults:
	$(GRADE_MAKE) GRADE=lpfix lp-gate-faults

# OWN CHECKS
# Each check has a small bad input in tests/cases on which it must fail.
model-test:
	python3 model/test_model.py

DEPTH_NETLIST ?= $(SYNTH_NETLIST)

check-depth: $(DEPTH_NETLIST)
	@$(CHECK_GRADE) --file $(DEPTH_NETLIST)
	python3 scripts/check_depth.py $(DEPTH_OPTIONS) $(DEPTH_NETLIST)

check-depth-fault:
	python3 scripts/check_depth.py tests/cases/depth_long.v > $(BUILD)/depth_fault.txt || true
	grep -q 'depth check: FAIL, 16 cycles' $(BUILD)/depth_fault.txt

check-vt: $(EQ_NETLIST)
	@$(CHECK_GRADE) --file $(EQ_NETLIST)
	python3 scripts/check_vt.py $(EQ_NETLIST)

check-vt-fault:
	python3 scripts/check_vt.py tests/cases/slvt_heavy.v > $(BUILD)/vt_fault.txt || true
	grep -q 'vt check: FAIL, SLVT share 75.0%' $(BUILD)/vt_fault.txt

# SPEED GRADE FILES
# The fast grade's constraints, design description and sign-off configuration
# follow the released ones. The fault copy keeps a released period in the
# fast func.sdc, which the check must find.
GRADE_FAULT_DIR := $(BUILD)/grade_files_fault

.PHONY: grade-files check-grade-files check-grade-files-fault
grade-files:
	python3 scripts/grade_files.py

check-grade-files:
	python3 scripts/grade_files.py --check

check-grade-files-fault:
	rm -rf $(GRADE_FAULT_DIR)
	mkdir -p $(GRADE_FAULT_DIR)
	cp -r design.json design_fast.json design_wide.json constraints constraints_fast constraints_wide signoff $(GRADE_FAULT_DIR)/
	sed -i 's/^create_clock -name clk_core -period 833/create_clock -name clk_core -period 941/' \
	  $(GRADE_FAULT_DIR)/constraints_fast/func.sdc
	! python3 scripts/grade_files.py --check --root $(GRADE_FAULT_DIR) > $(GRADE_FAULT_DIR)/check.txt
	cat $(GRADE_FAULT_DIR)/check.txt
	grep -q '^grade files: constraints_fast/func.sdc differs' $(GRADE_FAULT_DIR)/check.txt

# SIGN-OFF
# The layout is rebuilt through the ECO and streamed, the command judges every
# group, the memory test's power run follows, and the own checks then run on
# the final DEF and netlist. All of them run even after one fails.
SIGNOFF_CHECKS := eq check-floorplan check-depth check-vt check-scan check-macro-slack bench4 $(GRADE_CHECKS)
SIGNOFF_FLAGS ?=

.PHONY: power-mbist

signoff: $(SYNTH_NETLIST) $(SIGNOFF_INPUTS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory power-mbist || status=1; \
	for step in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$step CHECK_DEF=$(BUILD)/pnr/final.def EQ_NETLIST=$(BUILD)/pnr/final.v || \
	    { status=1; echo "signoff: $$step failed"; }; \
	done; \
	exit $$status

# IR drop in mbist, with the activity of the memory test
power-mbist:
	@$(CHECK_GRADE) --signoff-config $(SIGNOFF_CONFIG) $(SIGNOFF_VARS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j 4 --only power,ir -D power_run=test=mbist --out $(BUILD)/signoff-mbist

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(BUILD)/signoff-bench $(BUILD)/signoff-early
