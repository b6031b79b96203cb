# BENCH
# The bench is release 1.4's patched copy with lp/tb.patch applied after
# metal/tb.patch, in a copy under this grade's build folder, so that tb/ and
# metal/ stay as released. The patch adds the checks of the gated pair input
# registers at the macro pins. A grade built on this one adds its own patch
# after it (LP_TB_PATCHES).
LP_TB_SRC := $(BUILD)/src/tb
LP_TB_NEXT := $(BUILD)/src/tb_next
LP_TB_PATCHES ?= lp/tb.patch
RELEASED_TB_SRC := build/metal/src/tb
LP_TB_FILES := rze_tb.sv rze_tb_pkg.sv fakeram_256x64.sv

.PHONY: lp-tb-start lp-tb-src
lp-tb-start: metal-src

$(BUILD)/src/tb.md5: lp-tb-start FORCE
	$(call content_stamp,$(addprefix $(RELEASED_TB_SRC)/,$(LP_TB_FILES)) $(wildcard $(LP_TB_PATCHES)),)

# The copy is patched in a scratch folder and replaces the last copy only
# when the patch applies cleanly.
$(BUILD)/src/tb.done: $(BUILD)/src/tb.md5
	@rm -rf $(LP_TB_NEXT)
	@mkdir -p $(LP_TB_NEXT)/tb $(LP_TB_SRC)
	@cp -p $(addprefix $(RELEASED_TB_SRC)/,$(LP_TB_FILES)) $(LP_TB_NEXT)/tb/
	@for tb_patch in $(LP_TB_PATCHES); do \
	  if [ -s $$tb_patch ]; then \
	    (cd $(LP_TB_NEXT) && patch --quiet --no-backup-if-mismatch -p1 --fuzz=0 < $(CURDIR)/$$tb_patch) || exit 1; \
	  fi; \
	done
	@for file in $(LP_TB_NEXT)/tb/*; do \
	  cmp -s $$file $(LP_TB_SRC)/$$(basename $$file) || cp $$file $(LP_TB_SRC)/; \
	done
	@rm -rf $(LP_TB_NEXT)
	@touch $@

$(filter $(LP_TB_SRC)/%,$(BENCH4_FILES)): $(BUILD)/src/tb.done

lp-tb-src: $(BUILD)/src/tb.done

# The sign-off's bench, macro model, power runs and activity read the patched copies.
bench bench4 signoff power-mbist power-run power-run-zoom register-activity: lp-tb-src

# The four-state bench adds release 1.4's white-level and clip runs.
BENCH4_RUNS := $(BENCH4_RUNS) frameend,white_level,clipped

# GATE FAULTS
# Scratch copies of the line buffer and the window take plusargs that hold one
# gate open (+open_addr_gate=PAIR, +open_wdata_gate=PAIR, +open_slot_gate=RS
# for row R and slot S) or shut (+shut_...). The bench must pass on the level's
# own RTL and fail on each planted gate with that group's error line.
# The stripe queue also keeps its commit as the load condition under its gate,
# so the gate held open alone changes nothing. Its open faults drop that
# condition as well: +open_queue_gate loads the queue on every clock and
# +open_queue_load on every clock that the gate passes, which is every cycle
# of an open command.
LP_FAULT_DIR := $(BUILD)/bench-faults
LP_FAULT_TEST := zooms
LP_FAULT_LINEBUF := $(LP_FAULT_DIR)/rze_linebuf.sv
LP_FAULT_WINDOW := $(LP_FAULT_DIR)/rze_window.sv
LP_FAULT_STRIPE_CTRL := $(LP_FAULT_DIR)/rze_stripe_ctrl.sv
LP_PAIRS := 0 1 2 3 4 5 6
LP_SLOTS := 00 01 02 10 11 12 20 21 22 30 31 32 40 41 42 50 51 52
LP_OPEN_FAULTS := $(addprefix open_addr_gate=,$(LP_PAIRS)) $(addprefix open_wdata_gate=,$(LP_PAIRS)) \
                  $(addprefix open_slot_gate=,$(LP_SLOTS))
LP_OPEN_FAULTS += open_queue_gate open_queue_load
LP_SHUT_FAULTS := shut_addr_gate=2 shut_wdata_gate=4 shut_slot_gate=11 shut_queue_gate

.PHONY: lp-gate-faults lp-gate-fault-sources
lp-gate-faults: BENCH4_DIR := $(LP_FAULT_DIR)

lp-gate-fault-sources: lp-tb-src $(RTL_FILES)
	@mkdir -p $(LP_FAULT_DIR)
	sed -e 's/^\(  for (genvar pair = 0; pair < BUFFERS; pair++) begin : g_pair\)$$/\1\n    int open_addr_gate = -1, open_wdata_gate = -1, shut_addr_gate = -1, shut_wdata_gate = -1;\n    initial void'"'"'($$value$$plusargs("open_addr_gate=%d", open_addr_gate));\n    initial void'"'"'($$value$$plusargs("open_wdata_gate=%d", open_wdata_gate));\n    initial void'"'"'($$value$$plusargs("shut_addr_gate=%d", shut_addr_gate));\n    initial void'"'"'($$value$$plusargs("shut_wdata_gate=%d", shut_wdata_gate));/' \
	    -e 's/^\(    assign addr_load = \)\(rd_en\[pair\] | wr_en\[pair\] | bist_sel\);$$/\1(\2 | (open_addr_gate == pair)) \& (shut_addr_gate != pair);/' \
	    -e 's/^\(    assign wdata_load = \)\(wr_en\[pair\] | bist_sel\);$$/\1(\2 | (open_wdata_gate == pair)) \& (shut_wdata_gate != pair);/' \
	    $(filter %/rze_linebuf.sv,$(RTL_FILES)) > $(LP_FAULT_LINEBUF)
	sed -e 's/^\(    for (genvar slot = 0; slot < STAGE_WORDS; slot++) begin : g_slot\)$$/\1\n      int open_slot_gate = -1, shut_slot_gate = -1;\n      initial void'"'"'($$value$$plusargs("open_slot_gate=%d", open_slot_gate));\n      initial void'"'"'($$value$$plusargs("shut_slot_gate=%d", shut_slot_gate));/' \
	    -e 's/^\(        \.enable      (\)\(slot_load\[slot\]\)),$$/\1(\2 | (open_slot_gate == 10 * row + slot)) \& (shut_slot_gate != 10 * row + slot)),/' \
	    $(filter %/rze_window.sv,$(RTL_FILES)) > $(LP_FAULT_WINDOW)
	sed -e 's/^\(  logic queue_clk;\)$$/\1\n  bit open_queue_gate, open_queue_load, shut_queue_gate;\n  initial open_queue_gate = $$test$$plusargs("open_queue_gate");\n  initial open_queue_load = $$test$$plusargs("open_queue_load");\n  initial shut_queue_gate = $$test$$plusargs("shut_queue_gate");/' \
	    -e 's/^\(    \.enable      (\)\(cmd_open\)),$$/\1(\2 | open_queue_gate) \& ~shut_queue_gate),/' \
	    -e '/^  always_ff @(posedge queue_clk) begin$$/,/^  end$$/s/^    if (commit)$$/    if (commit | open_queue_gate | open_queue_load)/' \
	    $(filter %/rze_stripe_ctrl.sv,$(RTL_FILES)) > $(LP_FAULT_STRIPE_CTRL)
	test $$(grep -c '_gate ==\|_gate !=' $(LP_FAULT_LINEBUF)) -eq 2
	test $$(grep -c '_gate ==\|_gate !=' $(LP_FAULT_WINDOW)) -eq 1
	test $$(grep -c 'plusargs' $(LP_FAULT_LINEBUF)) -eq 4
	test $$(grep -c 'plusargs' $(LP_FAULT_WINDOW)) -eq 2
	test $$(grep -c 'open_queue_gate\|open_queue_load\|shut_queue_gate' $(LP_FAULT_STRIPE_CTRL)) -eq 6
	@printf '%s\n' tb/kit_cells.sv $(RTL_FILES) $(BENCH4_FILES) > $(LP_FAULT_DIR)/clean.f
	@printf '%s\n' tb/kit_cells.sv \
	    $(patsubst %/rze_stripe_ctrl.sv,$(LP_FAULT_STRIPE_CTRL),$(patsubst %/rze_window.sv,$(LP_FAULT_WINDOW),$(patsubst %/rze_linebuf.sv,$(LP_FAULT_LINEBUF),$(RTL_FILES)))) \
	    $(BENCH4_FILES) > $(LP_FAULT_DIR)/faults.f
	@printf '%s\n' tb/kit_cells.sv $(RTL_FILES) $(patsubst $(LP_TB_SRC)/fakeram_256x64.sv,tb/fakeram_256x64.sv,$(BENCH4_FILES)) \
	    > $(LP_FAULT_DIR)/released_model.f

# Each fault must fail the run with its own line: an open pair gate with the
# gate checks' line for that group, and an open slot gate or a shut gate with
# the output checks, which are the slots' only witness in the bench. The
# queue's open load is seen only by the queue step's line. A queue loading on
# every clock spoils the zooms case before that step, and a queue that is
# never loaded leaves in_ready unknown from the first stripe on.
# The released macro model, which leaves no pins, must fail the run as well.
lp-gate-faults: lp-gate-fault-sources
	@log=$(LP_FAULT_DIR)/clean.log; status=0; \
	$(call BENCH4_SIM,$(LP_FAULT_DIR)/clean.f,$(LP_FAULT_TEST),$$log) || status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q '^ERROR' $$log; then \
	  echo "gate faults: the level's own RTL fails $(LP_FAULT_TEST), see $$log"; grep -m 5 '^ERROR' $$log; exit 1; \
	fi; \
	echo "gate faults: own RTL passes $(LP_FAULT_TEST)"
	@caught=0; missed=0; \
	for fault in $(LP_OPEN_FAULTS) $(LP_SHUT_FAULTS) released_model; do \
	  index=$${fault#*=}; files=faults.f; plusarg=+$$fault; log=$(LP_FAULT_DIR)/$${fault/=/-}.log; \
	  case $$fault in \
	    open_addr_gate=*) line="u_linebuf.g_pair\[$$index\].u_addr_gate group .* without a request of the pair";; \
	    open_wdata_gate=* | shut_addr_gate=*) line="u_linebuf.g_pair\[$$index\].u_wdata_gate group .* without a write of the pair";; \
	    open_queue_load) line="u_stripe_ctrl.u_queue_gate group (queue_q) changed without a commit";; \
	    shut_queue_gate) line="unknown stream control after reset";; \
	    released_model) files=released_model.f; plusarg=; line="the macro models left no pins";; \
	    *) line="output $(LP_FAULT_TEST) .*: expected [0-9a-f]*, seen";; \
	  esac; \
	  $(call BENCH4_SIM,$(LP_FAULT_DIR)/$$files,$(LP_FAULT_TEST) $$plusarg,$$log) || true; \
	  first=$$(grep -m 1 "^ERROR.*$$line" $$log || true); \
	  if [ -n "$$first" ] && ! grep -q '^BENCH PASS' $$log; then \
	    caught=$$((caught + 1)); printf 'gate faults: %-20s caught: %s\n' "$$fault" "$$(echo "$$first" | cut -c 1-170)"; \
	  else \
	    missed=$$((missed + 1)); printf 'gate faults: %-20s MISSED, %s\n' "$$fault" "$$(grep -m 1 -E '^(ERROR|BENCH)' $$log | cut -c 1-170)"; \
	  fi; \
	done; \
	echo "gate faults: $$caught caught, $$missed missed"; \
	test $$missed -eq 0
