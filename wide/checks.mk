# OWN CHECKS OF THE DERIVATIVE
# One fakeram_256x128 stands in each line buffer, so the own checks look for
# seven of them.
BUFFER_MACRO := fakeram_256x128
BUFFER_MACROS := 7
DEPTH_OPTIONS := --macro $(BUFFER_MACRO)

# SCAN SHIFT
# The macro model imports the bench package, which the derivative's bench
# patches into the build folder.
WIDE_BENCH_PACKAGE = $(filter %/rze_tb_pkg.sv,$(BENCH4_FILES))
BUFFER_MACRO_MODEL = $(WIDE_BENCH_PACKAGE),wide/tb/fakeram_256x128.sv

check-scan check-scan-fault: $(WIDE_BENCH_PACKAGE)

# MACRO SLACK
MACRO_SLACK_TIGHT_SDC := tests/cases/wide_macro_slack_tight.sdc

# FLOORPLAN
# The released check with the derivative's macro block, outline and pin plan
CHECK_FLOORPLAN = $(PYTHON) wide/check_floorplan.py --design $(DESIGN) \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	      $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	      $(PLATFORM_DIR)/lef/$(BUFFER_MACRO).lef \
	--outline $(WIDE_OUTLINE) --pin-plan $(WIDE_PIN_PLAN)
FLOORPLAN_SCRIPTS = $(wildcard flow/*.tcl wide/*.tcl)

.PHONY: check-floorplan check-floorplan-faults
check-floorplan: $(CHECK_DEF)
	$(CHECK_FLOORPLAN) --settings $(FLOORPLAN_SCRIPTS) --def $(CHECK_DEF)

# Each fault of the case file must make the check fail.
check-floorplan-faults: $(CHECK_DEF)
	$(PYTHON) flow/floorplan_faults.py --faults tests/cases/wide_floorplan_faults.json \
	  --def $(CHECK_DEF) --settings $(FLOORPLAN_SCRIPTS) --work $(CHECKS_DIR)/floorplan_faults -- $(CHECK_FLOORPLAN)

# HAND-OFF VIEWS
# No release has recorded the derivative's LEF and pin plan yet, so the
# views check holds them to release 1.0's and fails until one does.
VIEWS_PLAN := $(WIDE_PIN_PLAN)
VIEWS_OUTLINE := $(WIDE_OUTLINE)

# MACRO TABLE
# The map of the macros to their BIST_FAIL bits, from the final DEF into the
# document that MACRO_TABLE_DOC names. The DEF is read as it stands, so that
# the table never starts a layout run.
MACRO_TABLE_DEF ?= $(FINAL).def
WIDE_MACRO_NAME := ^u_linebuf\.g_buffer\[(\d+)\]\.u_(sram)\.u_macro$$

.PHONY: macro-table
macro-table:
	@test -n "$(MACRO_TABLE_DOC)" || { echo "macro table: name the document with MACRO_TABLE_DOC"; exit 1; }
	$(PYTHON) scripts/macro_table.py --def $(MACRO_TABLE_DEF) --doc $(MACRO_TABLE_DOC) --design $(DESIGN) \
	  --master $(BUFFER_MACRO) --macros $(BUFFER_MACROS) --instance '$(WIDE_MACRO_NAME)' --loop buffer
