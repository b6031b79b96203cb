# FOUR-STATE BENCH
# The bench runs in Poppy's four states, with every flop and memory word
# unknown at the start. A run fails on any bench error, among them a control
# output that is unknown after its reset has ended.
BENCH4_DIR := $(BUILD)/bench4
BENCH4_RUNS := core_reset ring_reset mbist zooms test_mode
BENCH4_THREADS ?= 2
BENCH4_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
BENCH4_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')

# $(1) file list, $(2) run name, $(3) log
BENCH4_SIM = $(SIM) sim -f $(1) --top rze_tb --timescale 1ns/1ps \
    --threads $(BENCH4_THREADS) --build-threads $(BENCH4_THREADS) --cache $(BENCH4_DIR)/cache \
    +test=$(2) +period_ns=$(BENCH4_PERIOD_NS) > $(3) 2>&1

# RANDOM START
# The cold_start run holds both resets for the minimum from a two-state start, every flop and
# memory word of the design drawn from the seed. Seeds 9 and 18 start with checks of the window
# violated before the reset has acted, seed 31 with both credit checks of the output FIFO, and
# seed 60 with one of them.
BENCH4_SEEDS := 9 18 31 60
BENCH4_FIFO_SEED := 31

# $(1) file list, $(2) seed, $(3) log
BENCH4_RANDOM_SIM = $(SIM) sim -f $(1) --top rze_tb --timescale 1ns/1ps \
    --threads $(BENCH4_THREADS) --build-threads $(BENCH4_THREADS) --cache $(BENCH4_DIR)/cache \
    --two-state=random:$(2) --two-state-module rze \
    +test=cold_start +period_ns=$(BENCH4_PERIOD_NS) > $(3) 2>&1

.PHONY: bench4 bench4-fault

# A run passes only when the simulator exits 0, the last verdict is BENCH PASS
# and no error line was printed.
bench4:
	@$(CHECK_GRADE) --period-ns '$(BENCH4_PERIOD_NS)'
	@mkdir -p $(BENCH4_DIR)
	@printf '%s\n' tb/kit_cells.sv $(RTL_FILES) $(BENCH4_FILES) > $(BENCH4_DIR)/files.f
	@passed=0; failed=0; \
	for run in $(BENCH4_RUNS) $(addprefix random:,$(BENCH4_SEEDS)); do \
	  log=$(BENCH4_DIR)/$$run.log; status=0; start=$$(date +%s.%N); \
	  case $$run in \
	    random:*) $(call BENCH4_RANDOM_SIM,$(BENCH4_DIR)/files.f,$${run#random:},$$log) || status=$$?;; \
	    *) $(call BENCH4_SIM,$(BENCH4_DIR)/files.f,$$run,$$log) || status=$$?;; \
	  esac; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qE '^(ERROR|BENCH FAIL)' $$log; then \
	    passed=$$((passed + 1)); printf 'bench4: %-12s pass  %5.1f s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'bench4: %-12s FAIL  %5.1f s, exit %s, %s\n' $$run $$seconds $$status "$${verdict:-no verdict}"; \
	    grep -E '^ERROR|error' $$log | head -n 5 | cut -c 1-300; \
	  fi; \
	done; \
	echo "FIGURE xcheck_runs $$passed"; \
	echo "bench4: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The stand-in core leaves out_eol, out_eos, out_eof and ring_out_sop unknown
# after reset, which the bench must report.
bench4-fault:
	@mkdir -p $(BENCH4_DIR)/fault
	@printf '%s\n' tests/cases/unreset_markers.sv $(BENCH4_FILES) > $(BENCH4_DIR)/fault/files.f
	$(call BENCH4_SIM,$(BENCH4_DIR)/fault/files.f,frameend,$(BENCH4_DIR)/fault/frameend.log) || true
	grep -m 1 '^ERROR.*unknown stream control after reset' $(BENCH4_DIR)/fault/frameend.log
	grep -m 1 '^ERROR.*unknown ring control after reset' $(BENCH4_DIR)/fault/frameend.log
	! grep -q '^BENCH PASS' $(BENCH4_DIR)/fault/frameend.log
	@$(MAKE) --no-print-directory bench4-unarmed

# With its credit checks armed from the start instead of by a reset, the
# output FIFO must fail the random start.
UNARMED_FIFO := $(BENCH4_DIR)/fault/rze_out_fifo.sv

.PHONY: bench4-unarmed
bench4-unarmed:
	@mkdir -p $(BENCH4_DIR)/fault
	sed 's/checks_armed && !rst/!rst/' $(filter %/rze_out_fifo.sv,$(RTL_FILES)) > $(UNARMED_FIFO)
	! cmp -s $(filter %/rze_out_fifo.sv,$(RTL_FILES)) $(UNARMED_FIFO)
	@printf '%s\n' tb/kit_cells.sv $(patsubst %/rze_out_fifo.sv,$(UNARMED_FIFO),$(RTL_FILES)) $(BENCH4_FILES) \
	    > $(BENCH4_DIR)/fault/unarmed.f
	status=0; $(call BENCH4_RANDOM_SIM,$(BENCH4_DIR)/fault/unarmed.f,$(BENCH4_FIFO_SEED),$(BENCH4_DIR)/fault/unarmed.log) \
	    || status=$$?; test $$status -ne 0
	grep -m 1 'rze_out_fifo.sv:[0-9]*: .*assertion failed' $(BENCH4_DIR)/fault/unarmed.log
