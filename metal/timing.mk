# SETUP ENDPOINTS OF RELEASE 1.3
# Endpoints below each spare delay at the slow corner, by path group, unit
# and register, one mode a session.
ENDPOINT_DB ?= $(START_DB)
ENDPOINT_MODES := func mbist shift
ENDPOINT_LIMITS := 65 165

# $(1) session name, $(2) script, $(3) further environment. A session's wall
# time is kept beside its log.
define timing_session
	@mkdir -p $(PNR_DIR)
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@echo "$(1): log in $(PNR_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(3) $(PNR_ENV) $(PNR) metal/$(2) > $(PNR_DIR)/$(1).log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(PNR_DIR)/$(1).seconds
endef

$(PNR_DIR)/endpoints_%.txt: $(ENDPOINT_DB) $(SDC_DIR)/%.sdc metal/endpoints.tcl flow/settings.tcl
	$(call timing_session,endpoints_$*,endpoints.tcl,REPORT_DB=$(ENDPOINT_DB) MODE=$* \
	  SLACK_LIMITS="$(ENDPOINT_LIMITS)" ENDPOINTS_OUT=$@)

$(PNR_DIR)/endpoints.txt: $(foreach mode,$(ENDPOINT_MODES),$(PNR_DIR)/endpoints_$(mode).txt)
	cat $^ > $@
	@grep -E '^(mode|worst_setup|endpoints_below)' $@

.PHONY: endpoints
endpoints: $(PNR_DIR)/endpoints.txt

# TAPPED NETS BEFORE AND AFTER
# Every sink of a tapped net with its worst setup slack at the slow corner,
# on release 1.3's database and on the fix's, and the two joined.
TAP_NETS := $(PNR_DIR)/tapped_nets.txt
TAP_MODES := func mbist
TAP_BEFORE_DB ?= $(START_DB)
TAP_AFTER_DB ?= $(PNR_DIR)/9_metal.odb
TAP_LOSS_PS := 3
TAP_SOURCES = $(TAP_NETS) metal/tap_timing.tcl flow/settings.tcl

# The tapped nets are those of the change list that keep released sinks.
$(TAP_NETS): $(PNR_DIR)/1_patch.nets
	awk '$$2 == "tapped" {print $$1}' $< > $@
	@test -s $@ || { echo "the change list taps no net"; exit 1; }

$(PNR_DIR)/tap_before_%.txt: $(TAP_BEFORE_DB) $(SDC_DIR)/%.sdc $(TAP_SOURCES)
	$(call timing_session,tap_before_$*,tap_timing.tcl,REPORT_DB=$(TAP_BEFORE_DB) MODE=$* TAP_NETS=$(TAP_NETS) TAP_OUT=$@)

$(PNR_DIR)/tap_after_%.txt: $(TAP_AFTER_DB) $(SDC_DIR)/%.sdc $(TAP_SOURCES)
	$(call timing_session,tap_after_$*,tap_timing.tcl,REPORT_DB=$(TAP_AFTER_DB) MODE=$* TAP_NETS=$(TAP_NETS) TAP_OUT=$@)

.PHONY: tap-timing-before tap-timing-after
tap-timing-before: $(foreach mode,$(TAP_MODES),$(PNR_DIR)/tap_before_$(mode).txt)
	@cat $^

# The tables are written even where a sink is flagged, and the target then
# fails.
tap-timing-after: $(foreach mode,$(TAP_MODES),$(PNR_DIR)/tap_before_$(mode).txt $(PNR_DIR)/tap_after_$(mode).txt) \
                  metal/tap_table.py
	@status=0; \
	for mode in $(TAP_MODES); do \
	  rm -f $(PNR_DIR)/tap_table_$$mode.csv $(PNR_DIR)/tap_table_$$mode.rst; \
	  $(PYTHON) metal/tap_table.py --before $(PNR_DIR)/tap_before_$$mode.txt --after $(PNR_DIR)/tap_after_$$mode.txt \
	    --csv $(PNR_DIR)/tap_table_$$mode.csv --rst $(PNR_DIR)/tap_table_$$mode.rst --loss-limit $(TAP_LOSS_PS) || status=1; \
	  cat $(PNR_DIR)/tap_table_$$mode.rst; \
	done; \
	exit $$status

# FAULTS
# Each script must fail on a bad input: an unknown net and a missing
# database for the tap timing, a missing database for the endpoint counts,
# and a sink that lost 10 ps for the table.
TIMING_FAULT_DIR := $(PNR_DIR)/timing_faults

.PHONY: timing-faults
timing-faults: $(PNR_DIR)/tap_before_func.txt
	@rm -rf $(TIMING_FAULT_DIR)
	@mkdir -p $(TIMING_FAULT_DIR)
	@echo "timing faults: unknown net"
	@printf 'eco_net_420\nno_such_net\n' > $(TIMING_FAULT_DIR)/nets.txt
	@! REPORT_DB=$(TAP_BEFORE_DB) MODE=func TAP_NETS=$(TIMING_FAULT_DIR)/nets.txt TAP_OUT=$(TIMING_FAULT_DIR)/net.txt \
	  $(PNR_ENV) $(PNR) metal/tap_timing.tcl > $(TIMING_FAULT_DIR)/net.log 2>&1
	grep 'has no net no_such_net$$' $(TIMING_FAULT_DIR)/net.log
	test ! -e $(TIMING_FAULT_DIR)/net.txt
	@echo "timing faults: missing database"
	@! REPORT_DB=$(TIMING_FAULT_DIR)/missing.odb MODE=func TAP_NETS=$(TAP_NETS) TAP_OUT=$(TIMING_FAULT_DIR)/database.txt \
	  $(PNR_ENV) $(PNR) metal/tap_timing.tcl > $(TIMING_FAULT_DIR)/database.log 2>&1
	grep 'database .*missing.odb does not exist' $(TIMING_FAULT_DIR)/database.log
	@! REPORT_DB=$(TIMING_FAULT_DIR)/missing.odb MODE=func ENDPOINTS_OUT=$(TIMING_FAULT_DIR)/endpoints.txt \
	  $(PNR_ENV) $(PNR) metal/endpoints.tcl > $(TIMING_FAULT_DIR)/endpoints.log 2>&1
	grep 'database .*missing.odb does not exist' $(TIMING_FAULT_DIR)/endpoints.log
	@echo "timing faults: sink that lost 10 ps"
	awk '$$1 == "sink" && $$5 != "unconstrained" && !done {$$5 = sprintf("%.1f", $$5 - 10); done = 1} {print}' \
	  $(PNR_DIR)/tap_before_func.txt > $(TIMING_FAULT_DIR)/tap_after_func.txt
	! $(PYTHON) metal/tap_table.py --before $(PNR_DIR)/tap_before_func.txt --after $(TIMING_FAULT_DIR)/tap_after_func.txt \
	  --csv $(TIMING_FAULT_DIR)/table.csv --rst $(TIMING_FAULT_DIR)/table.rst --loss-limit $(TAP_LOSS_PS) \
	  > $(TIMING_FAULT_DIR)/table.log
	grep 'lost more than $(TAP_LOSS_PS) ps' $(TIMING_FAULT_DIR)/table.log
	@echo "timing faults: cut-off timing file"
	head -n 3 $(PNR_DIR)/tap_before_func.txt > $(TIMING_FAULT_DIR)/tap_short_func.txt
	! $(PYTHON) metal/tap_table.py --before $(PNR_DIR)/tap_before_func.txt --after $(TIMING_FAULT_DIR)/tap_short_func.txt \
	  --csv $(TIMING_FAULT_DIR)/short.csv --rst $(TIMING_FAULT_DIR)/short.rst > $(TIMING_FAULT_DIR)/short.log
	grep 'no sink' $(TIMING_FAULT_DIR)/short.log

# COMMITTED TABLE
# The tables of every mode in one file, metal/tap_table.csv. The table is
# written even where a sink lost more than the limit, as release 1.4's did.
.PHONY: tap-table
tap-table:
	$(MAKE) --no-print-directory tap-timing-after || true
	@for mode in $(TAP_MODES); do test -s $(PNR_DIR)/tap_table_$$mode.csv || { echo "no tap table of $$mode"; exit 1; }; done
	{ echo "# Generated by make GRADE=metal tap-table from metal/tap_table.py's tables; not edited by hand."; \
	  echo "mode,$$(head -n 1 $(PNR_DIR)/tap_table_$(firstword $(TAP_MODES)).csv)"; \
	  for mode in $(TAP_MODES); do tail -n +2 $(PNR_DIR)/tap_table_$$mode.csv | sed "s/^/$$mode,/"; done; } > metal/tap_table.csv
