# POWER BREAKDOWN
# A grade's final layout is broken down from a sign-off power run, by class
# from the run's per-instance file and by register group from the activity of
# the RTL on the same workload. The layout and the power run are read as they
# stand and are not prerequisites, so that a breakdown never rebuilds a layout.
POWER_RUN_DIR ?= $(BUILD)/power
POWER_NETLIST ?= $(BUILD)/pnr/final.v
POWER_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
POWER_LEFS := $(wildcard $(POWER_PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef $(POWER_PLATFORM)/lef/fakeram_256x*.lef)
POWER_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN)"))["clocks"]))')
ACTIVITY_DIR ?= $(BUILD)/activity

.PHONY: power-run power-run-zoom register-activity power-breakdown power-breakdown-zoom power-breakdown-fault

power-run:
	@test -f $(POWER_NETLIST) || { echo "missing $(POWER_NETLIST)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j 4 --only power --out $(POWER_RUN_DIR)

# ZOOM CASE
# The workload's stripe at another zoom runs through the same power run as a
# figure of its own. The bench reads it as its workload case from a folder of
# its own (+cases).
POWER_ZOOM ?= 2000
POWER_ZOOM_RUN_DIR ?= $(POWER_RUN_DIR)-zoom
POWER_CASE_DIR := $(POWER_ZOOM_RUN_DIR)-case

$(POWER_CASE_DIR)/inputs.md5: FORCE
	$(call content_stamp,scripts/power_case.py model/gen_cases.py model/rze_model.py,$(POWER_ZOOM))

$(POWER_CASE_DIR)/workload.in.hex: $(POWER_CASE_DIR)/inputs.md5
	python3 scripts/power_case.py --zoom $(POWER_ZOOM) --out $(POWER_CASE_DIR)

power-run-zoom: $(POWER_CASE_DIR)/workload.in.hex
	@test -f $(POWER_NETLIST) || { echo "missing $(POWER_NETLIST)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j 4 --only power -D 'power_run=test=workload +cases=$(POWER_CASE_DIR)' \
	  --out $(POWER_ZOOM_RUN_DIR)

# REGISTER ACTIVITY
# The whole workload run is the power run's window. The stripe's own window,
# from its first output beat to its last, is counted beside it.
$(ACTIVITY_DIR)/inputs.md5: $(RTL_FILES) $(BENCH4_FILES) FORCE
	$(call content_stamp,tb/kit_cells.sv $(RTL_FILES) $(BENCH4_FILES) $(POWER_NETLIST) scripts/register_activity.py \
	  scripts/power_breakdown.py tools/sim.mk tools/tools.mk,$(POWER_CLOCKS) $(BENCH4_PERIOD_NS) $(TOOL_VERSIONS))

$(ACTIVITY_DIR)/activity.csv: $(ACTIVITY_DIR)/inputs.md5
	@printf '%s\n' tb/kit_cells.sv $(RTL_FILES) $(BENCH4_FILES) > $(ACTIVITY_DIR)/files.f
	status=0; $(call RTL_VCD_SIM,$(ACTIVITY_DIR)/files.f,+test=workload +period_ns=$(BENCH4_PERIOD_NS),$(ACTIVITY_DIR)/workload.vcd,$(ACTIVITY_DIR)/sim.log) \
	  || status=$$?; \
	test $$status -eq 0 && test "$$(grep -E '^BENCH (PASS|FAIL)' $(ACTIVITY_DIR)/sim.log | tail -n 1)" = "BENCH PASS" \
	  || { tail -n 20 $(ACTIVITY_DIR)/sim.log; exit 1; }
	python3 scripts/register_activity.py --vcd $(ACTIVITY_DIR)/workload.vcd --netlist $(POWER_NETLIST) \
	  --lef $(POWER_LEFS) $(addprefix --clock ,$(POWER_CLOCKS)) --csv $@.new | tee $(ACTIVITY_DIR)/activity.txt
	window=$$(sed -n 's/.* output beats from \([0-9.]*\) ns to \([0-9.]*\) ns$$/--from-ns \1 --to-ns \2/p' $(ACTIVITY_DIR)/sim.log); \
	test -n "$$window" || { echo "the bench gave no output window"; exit 1; }; \
	python3 scripts/register_activity.py --vcd $(ACTIVITY_DIR)/workload.vcd --netlist $(POWER_NETLIST) \
	  --lef $(POWER_LEFS) $(addprefix --clock ,$(POWER_CLOCKS)) $$window --csv $(ACTIVITY_DIR)/stripe.csv \
	  | tee $(ACTIVITY_DIR)/stripe.txt
	rm $(ACTIVITY_DIR)/workload.vcd
	mv $@.new $@

register-activity: $(ACTIVITY_DIR)/activity.csv

# BREAKDOWN
power_breakdown = python3 scripts/power_breakdown.py --report $(1)/report.json --netlist $(POWER_NETLIST) \
	--config $(SIGNOFF_CONFIG) --lef $(POWER_LEFS) --csv $(1)/classes.csv --groups-csv $(1)/groups.csv $(2) \
	| tee $(1)/breakdown.txt

power-breakdown: $(ACTIVITY_DIR)/activity.csv
	@test -f $(POWER_RUN_DIR)/report.json || { echo "missing $(POWER_RUN_DIR)/report.json, run make power-run"; exit 1; }
	$(call power_breakdown,$(POWER_RUN_DIR),--activity $(ACTIVITY_DIR)/activity.csv)

power-breakdown-zoom:
	@test -f $(POWER_ZOOM_RUN_DIR)/report.json || { echo "missing $(POWER_ZOOM_RUN_DIR)/report.json, run make power-run-zoom"; exit 1; }
	$(call power_breakdown,$(POWER_ZOOM_RUN_DIR),)

# PLANTED FAULTS
# The small case must pass. An instance table cut short inside a row, a
# power_mw that the rows do not add up to and a VCD without one register
# group must each fail.
POWER_FAULT_DIR := $(BUILD)/power_fault
POWER_SMALL = python3 scripts/power_breakdown.py --report $(1) --instances $(2) --netlist tests/cases/power_small.v \
	--config tests/cases/power_small.toml --lef $(POWER_LEFS)
ACTIVITY_SMALL = python3 scripts/register_activity.py --vcd $(1) --netlist tests/cases/power_small.v \
	--lef $(POWER_LEFS) --clock clk_core

power-breakdown-fault:
	rm -rf $(POWER_FAULT_DIR)
	mkdir -p $(POWER_FAULT_DIR)
	$(call POWER_SMALL,tests/cases/power_small.json,tests/cases/power_small.tsv) > $(POWER_FAULT_DIR)/good.txt
	grep -q '^power breakdown: PASS, 14 instances' $(POWER_FAULT_DIR)/good.txt
	$(call ACTIVITY_SMALL,tests/cases/power_small.vcd) > $(POWER_FAULT_DIR)/activity_good.txt
	grep -q '^u_window.g_row\[0\].slot_q .* 75.00%$$' $(POWER_FAULT_DIR)/activity_good.txt
	head -n 8 tests/cases/power_small.tsv | sed '$$s/\t[^\t]*$$//' > $(POWER_FAULT_DIR)/truncated.tsv
	! $(call POWER_SMALL,tests/cases/power_small.json,$(POWER_FAULT_DIR)/truncated.tsv) > $(POWER_FAULT_DIR)/truncated.txt
	cat $(POWER_FAULT_DIR)/truncated.txt
	grep -q '^power breakdown: FAIL, .*truncated.tsv line 8: 5 columns, expected 6$$' $(POWER_FAULT_DIR)/truncated.txt
	sed 's/"power_mw": [0-9.]*/"power_mw": 0.07/' tests/cases/power_small.json > $(POWER_FAULT_DIR)/total.json
	! $(call POWER_SMALL,$(POWER_FAULT_DIR)/total.json,tests/cases/power_small.tsv) > $(POWER_FAULT_DIR)/total.txt
	grep 'power breakdown' $(POWER_FAULT_DIR)/total.txt
	grep -q '^power breakdown: FAIL, classes add up to 0.0667 mW, sign-off gives power_mw 0.0700$$' $(POWER_FAULT_DIR)/total.txt
	sed '/ plane /d' tests/cases/power_small.vcd > $(POWER_FAULT_DIR)/missing.vcd
	! $(call ACTIVITY_SMALL,$(POWER_FAULT_DIR)/missing.vcd) > $(POWER_FAULT_DIR)/missing.txt
	cat $(POWER_FAULT_DIR)/missing.txt
	grep -q '^register activity: FAIL, 1 register groups of the netlist are not in .*, first u_recon.plane$$' \
	  $(POWER_FAULT_DIR)/missing.txt
