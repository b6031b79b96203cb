# METAL-ONLY FIX, RELEASE 1.4
# The metal grade starts from release 1.3's final database, which the spare
# grade builds in its own folder (and releases 1.2 and 1.0 before it), and
# makes STATUS.CLIPPED from release 1.3's spare cells in metal and vias alone.
# Its RTL and bench are release 1.2's patched copies with the patches of this
# folder applied after release 1.2's, in copies under this grade's build
# folder, so that rtl/, tb/ and eco/ stay as released.
.DEFAULT_GOAL := metal-layout

METAL_SRC := $(BUILD)/src
START_SRC := build/eco/src
METAL_RTL_PATCH := metal/rtl.patch
METAL_TB_PATCH := metal/tb.patch
START_PNR := build/spare/pnr
START_DB := $(START_PNR)/9_spare.odb

# The released flow's include is not read in this grade. The variables that
# the fix's steps and the own checks share stand here with the released
# values.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST      ?= $(SYNTH_NETLIST)
FLOW_SDC     ?= $(SDC_FUNC)
PYTHON       ?= python3
OPENROAD     ?= openroad
KLAYOUT      ?= klayout
MODES        := func mbist shift
FINAL        := $(PNR_DIR)/final
VIEWS_DIR    ?= $(BUILD)/views
CHECK_DEF    ?= $(FINAL).def
EQ_NETLIST    = $(FINAL).v
EARLY_INPUT   = $(FINAL).def

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) \
          FLOW_SDC=$(FLOW_SDC) PYTHON=$(PYTHON) TOP=$(TOP) RTL_FILES="$(RTL_FILES)" \
          SDC_DIR=$(SDC_DIR) GRADE_TCL=$(GRADE_TCL)
METAL_ENV = $(PNR_ENV) START_DB=$(START_DB) START_PNR=$(START_PNR)

# SOURCES
# Release 1.2's patched copies come from the ECO grade. Each tree is copied
# whole and patched in a scratch folder, and replaces the last copy only when
# the patch applies cleanly.
.PHONY: start-sources metal-src
start-sources:
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory GRADE=eco eco-src

define apply_metal_patch
	@rm -rf $(METAL_SRC)/next
	@mkdir -p $(METAL_SRC)/next/$(1) $(METAL_SRC)/$(1)
	@cp -p $(START_SRC)/$(1)/* $(METAL_SRC)/next/$(1)/
	@cd $(METAL_SRC)/next && patch --quiet --no-backup-if-mismatch -p1 --fuzz=0 < $(CURDIR)/$(2)
	@for file in $(METAL_SRC)/next/$(1)/*; do \
	  cmp -s $$file $(METAL_SRC)/$(1)/$$(basename $$file) || cp $$file $(METAL_SRC)/$(1)/; \
	done
	@rm -rf $(METAL_SRC)/next
endef

$(METAL_SRC)/rtl.md5: start-sources FORCE
	$(call content_stamp,$(wildcard $(START_SRC)/rtl/*.sv) $(METAL_RTL_PATCH),)

$(METAL_SRC)/tb.md5: start-sources FORCE
	$(call content_stamp,$(wildcard $(START_SRC)/tb/*.sv) $(METAL_TB_PATCH),)

$(METAL_SRC)/rtl.done: $(METAL_SRC)/rtl.md5
	$(call apply_metal_patch,rtl,$(METAL_RTL_PATCH))
	@touch $@

$(METAL_SRC)/tb.done: $(METAL_SRC)/tb.md5
	$(call apply_metal_patch,tb,$(METAL_TB_PATCH))
	@touch $@

$(RTL_FILES): $(METAL_SRC)/rtl.done
$(BENCH4_FILES): $(METAL_SRC)/tb.done

metal-src: $(METAL_SRC)/rtl.done $(METAL_SRC)/tb.done

$(SYNTH_DIR)/inputs.md5 bench bench4: metal-src

# The four-state bench adds the white-level and clip runs to the released ones.
BENCH4_RUNS := $(BENCH4_RUNS) frameend,white_level,clipped

# EQUIVALENCE
# The checker pairs registers by name, so its copy of the final netlist
# gives the spare flops that the fix takes the names of the registers that
# they hold. The layout keeps the spares' names.
EQ_RENAME = $(PYTHON) metal/rename.py --map metal/registers.csv
EQ_RENAME_INPUTS = metal/rename.py metal/registers.csv

-include metal/layout.mk
include metal/timing.mk
include tools/probes.mk
