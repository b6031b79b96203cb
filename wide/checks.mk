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

# SPARE CELLS
# Release 1.3's spare checks with the derivative's macro, channels, clock
# gates and ring node. The chains are cut with the spares in them, so the
# chain file itself gives the strips, less the end stages beside the scan
# pins, and the chains need only keep within 10% of each other. The map is
# written from the final database by wide/spare_map.tcl.
SPARE_MAP ?= wide/spare_map.csv
SPARE_STRIPS = $(SPARE_CHAINS)
SPARE_BASE_DEF :=
SPARE_START_DEF :=
WIDE_SPARE_RULES := --macro $(BUFFER_MACRO) --ring-node u_ring. --ring-mux u_ring_clock_mux.u_mux \
	--gate 'datapath=^u_datapath_gate\.u_cell$$' --gate 'writer=^u_writer_gate\.u_cell$$' \
	--gate 'mbist=^u_mbist_gate\.u_cell$$' --gate 'data=^u_linebuf\.g_buffer\[\d+\]\.u_data_gate\.u_cell$$' \
	--gate 'data=^u_out_fifo\.g_entry\[\d+\]\.u_gate\.u_cell$$' --allowed-gates none,datapath,writer \
	--balance 0.10 --inverting any --strip-ends 1
SPARE_OPTIONS = $(WIDE_SPARE_RULES) --channels $(PNR_DIR)/channels.csv
GRADE_CHECKS := check-spares

.PHONY: spare-map
spare-map: $(PNR_DIR)/9_eco.odb $(PNR_DIR)/spares.csv $(PNR_DIR)/scan_chains.csv wide/spare_map.tcl
	@echo "spare map: log in $(PNR_DIR)/spare_map.log"
	@SPARE_MAP=$(PNR_DIR)/spare_map.csv $(PNR_ENV) $(PNR) wide/spare_map.tcl > $(PNR_DIR)/spare_map.log 2>&1 || \
	  { tail -n 40 $(PNR_DIR)/spare_map.log; exit 1; }
	cp $(PNR_DIR)/spare_map.csv $(SPARE_MAP)

# SPARE FAULTS
# The derivative's small case passes every check with the derivative's rules
# and its own counts. Its generator also writes each planted fault, which
# must fail its check with its own line.
WIDE_SPARE_CASE := tests/cases/wide_spare
WIDE_SPARE_FAULT_DIR = $(CHECKS_DIR)/wide_spare_faults
SPARE_FAULTS := check-spares-fault-wide

# $(1) check, $(2) case folder
wide_small_spares = $(CHECK_SPARES) $(1) --def $(2)/spare.def --map $(2)/spare_map.csv \
	--chain-file $(2)/scan_chains.csv --strips-from $(2)/scan_chains.csv --channels $(2)/channels.csv \
	$(WIDE_SPARE_RULES) --chains 2 --per-chain 2 --flops 4 --ungated-min 2 --ring 1 \
	--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/$(BUFFER_MACRO).lef

# $(1) fault, $(2) check, $(3) exit status: 1 for a failed check, 2 for an
# input that cannot be read
define wide_spare_fault
	@echo "wide spare fault $(1): $(2)"
	@status=0; $(call wide_small_spares,$(2),$(WIDE_SPARE_FAULT_DIR)/$(1)) > $(WIDE_SPARE_FAULT_DIR)/$(1).txt 2>&1 \
	  || status=$$?; \
	cat $(WIDE_SPARE_FAULT_DIR)/$(1).txt; \
	test $$status -eq $(3) || { echo "wide spare fault $(1): exit status $$status, expected $(3)"; exit 1; }
	@grep -q '^spare [a-z]* check: FAIL, ' $(WIDE_SPARE_FAULT_DIR)/$(1).txt
endef

.PHONY: check-spares-fault-wide
check-spares-fault-wide:
	$(PYTHON) $(WIDE_SPARE_CASE)/make_case.py --output $(WIDE_SPARE_FAULT_DIR)
	$(call wide_small_spares,all,$(WIDE_SPARE_FAULT_DIR)/good) > $(WIDE_SPARE_FAULT_DIR)/good.txt \
	  || { cat $(WIDE_SPARE_FAULT_DIR)/good.txt; exit 1; }
	cat $(WIDE_SPARE_FAULT_DIR)/good.txt
	test $$(grep -c '^spare [a-z]* check: PASS, ' $(WIDE_SPARE_FAULT_DIR)/good.txt) -eq 5
	$(call wide_spare_fault,far_cell,reach,1)
	grep -q '^spare reach: _0401_ at (118.000, 70.200) row: 42.980 um from c04, limit 30 um$$' $(WIDE_SPARE_FAULT_DIR)/far_cell.txt
	$(call wide_spare_fault,row_spare_in_channel,reach,1)
	grep -q '^spare reach: spare_c04_nand1 of c04 at (64.000, 40.230) lies in a channel$$' \
	  $(WIDE_SPARE_FAULT_DIR)/row_spare_in_channel.txt
	$(call wide_spare_fault,spare_in_halo,reach,1)
	grep -q '^spare reach: spare_c01_xor0 at (17.900, 57.240) lies in the halo of u_linebuf.g_buffer\[0\].u_sram.u_macro$$' \
	  $(WIDE_SPARE_FAULT_DIR)/spare_in_halo.txt
	$(call wide_spare_fault,data_leaf,clocks,1)
	grep -q '^spare clocks: spare_f00 on leaf data_gclk behind u_linebuf.g_buffer\[0\].u_data_gate.u_cell (data), ' \
	  $(WIDE_SPARE_FAULT_DIR)/data_leaf.txt
	$(call wide_spare_fault,spare_first,chains,1)
	grep -q '^spare chains: spare_f02 is the first stage of chain 1$$' $(WIDE_SPARE_FAULT_DIR)/spare_first.txt
	$(call wide_spare_fault,unbalanced,chains,1)
	grep -q '^spare chains: the longest chain of 12 is more than 10% above the shortest of 6$$' $(WIDE_SPARE_FAULT_DIR)/unbalanced.txt
	$(call wide_spare_fault,map_region,map,1)
	grep -q "^spare map: spare_c02_inv0 region: map 'row', DEF 'channel'$$" $(WIDE_SPARE_FAULT_DIR)/map_region.txt
	$(call wide_spare_fault,missing_channels,all,2)
	test $$(grep -c '^spare [a-z]* check: FAIL, cannot read channel file .*/missing_channels/channels.csv: ' \
	  $(WIDE_SPARE_FAULT_DIR)/missing_channels.txt) -eq 5
