# RING VALID AND STATUS WORD FIXES, RELEASE 1.7
# Each fixed design is a delivered design (FIX_BASE: release 1.6, the
# derivative of release 1.5 or the 1.2 GHz grade of release 1.1) with
# fix/rtl_BASE.patch applied to a copy of its RTL under this grade's build
# folder, so that the released sources stay as they are. The base's own
# layout flow then builds it again from synthesis. The bench is the base's,
# with fix/tb_BASE.patch applied after the base's own patches.
FIX_SRC := $(BUILD)/src
FIX_RTL_PATCH := fix/rtl_$(FIX_BASE).patch
FIX_BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIX_BASE_DESIGN)"))["files"]))')

# The derivative's unchanged modules are release 1.4's patched copies
# (metal/sources.mk).
ifeq ($(FIX_BASE),wide)
FIX_RTL_START := fix-rtl-start
endif

.PHONY: fix-src fix-rtl-start
fix-rtl-start: metal-src

$(FIX_SRC)/rtl.md5: $(FIX_RTL_START) FORCE
	$(call content_stamp,$(FIX_BASE_RTL) $(FIX_RTL_PATCH),)

# The copy is patched in a scratch folder and replaces the last copy only
# when the patch applies cleanly.
$(FIX_SRC)/rtl.done: $(FIX_SRC)/rtl.md5
	@rm -rf $(FIX_SRC)/rtl_next
	@mkdir -p $(FIX_SRC)/rtl_next/rtl $(FIX_SRC)/rtl
	@cp -p $(FIX_BASE_RTL) $(FIX_SRC)/rtl_next/rtl/
	@cd $(FIX_SRC)/rtl_next && patch --quiet --no-backup-if-mismatch -p1 --fuzz=0 < $(CURDIR)/$(FIX_RTL_PATCH)
	@for file in $(FIX_SRC)/rtl_next/rtl/*; do \
	  cmp -s $$file $(FIX_SRC)/rtl/$$(basename $$file) || cp $$file $(FIX_SRC)/rtl/; \
	done
	@rm -rf $(FIX_SRC)/rtl_next
	@touch $@

$(RTL_FILES): $(FIX_SRC)/rtl.done
$(SYNTH_DIR)/inputs.md5: $(FIX_SRC)/rtl.done

fix-src: $(FIX_SRC)/rtl.done

# The 1.2 GHz grade's bench is release 1.0's, so its copy is patched here.
# The other two bases patch their copies in their own bench rules.
ifeq ($(FIX_BASE),fast)
FIX_TB_PATCH := fix/tb_fast.patch
FIX_TB_FILES := rze_tb.sv rze_tb_pkg.sv fakeram_256x64.sv

$(FIX_SRC)/tb.md5: FORCE
	$(call content_stamp,$(addprefix tb/,$(FIX_TB_FILES)) $(FIX_TB_PATCH),)

$(FIX_SRC)/tb.done: $(FIX_SRC)/tb.md5
	@rm -rf $(FIX_SRC)/tb_next
	@mkdir -p $(FIX_SRC)/tb_next/tb $(FIX_SRC)/tb
	@cp -p $(addprefix tb/,$(FIX_TB_FILES)) $(FIX_SRC)/tb_next/tb/
	@if [ -s $(FIX_TB_PATCH) ]; then \
	  cd $(FIX_SRC)/tb_next && patch --quiet --no-backup-if-mismatch -p1 --fuzz=0 < $(CURDIR)/$(FIX_TB_PATCH); \
	fi
	@for file in $(FIX_SRC)/tb_next/tb/*; do \
	  cmp -s $$file $(FIX_SRC)/tb/$$(basename $$file) || cp $$file $(FIX_SRC)/tb/; \
	done
	@rm -rf $(FIX_SRC)/tb_next
	@touch $@

$(filter $(FIX_SRC)/tb/%,$(BENCH4_FILES)): $(FIX_SRC)/tb.done

fix-src: $(FIX_SRC)/tb.done

bench bench4 signoff power-mbist power-run power-run-zoom register-activity: fix-src
endif

# NEW TESTS ON THE BASE RTL
# The tests of fix/tb_BASE.patch run on the base's own RTL, where they must
# fail: the ring test with its own error lines, and the status test on the
# ring node's assertion, which a copy of the base's ring node takes from the
# fixed one.
FIX_FAULT_DIR := $(BUILD)/fix-faults
FIX_FAULT_NODE := $(FIX_FAULT_DIR)/rze_ring_node.sv
FIX_FAULT_RTL = $(patsubst %/rze_ring_node.sv,$(FIX_FAULT_NODE),$(FIX_BASE_RTL))
FIX_TB_DONE_lp := lp-tb-src
FIX_TB_DONE_wide := wide-tb-src
FIX_TB_DONE_fast := $(FIX_SRC)/tb.done

.PHONY: fix-tests-fault
fix-tests-fault: BENCH4_DIR := $(FIX_FAULT_DIR)

fix-tests-fault: $(FIX_SRC)/rtl.done $(FIX_TB_DONE_$(FIX_BASE))
	@mkdir -p $(FIX_FAULT_DIR)
	grep -q '^  assign ring_out_valid = out_valid_q & ~rst;$$' $(filter %/rze_ring_node.sv,$(FIX_BASE_RTL))
	sed -n '/^  \/\/ The copy register is no synchronizer/,/^`endif$$/p' $(FIX_SRC)/rtl/rze_ring_node.sv \
	  > $(FIX_FAULT_DIR)/assertion.sv
	test $$(grep -c 'status word changed while the ring node sees its acknowledge' $(FIX_FAULT_DIR)/assertion.sv) -eq 1
	sed '/^endmodule$$/e cat $(FIX_FAULT_DIR)/assertion.sv' $(filter %/rze_ring_node.sv,$(FIX_BASE_RTL)) > $(FIX_FAULT_NODE)
	@printf '%s\n' tb/kit_cells.sv $(FIX_FAULT_RTL) $(BENCH4_FILES) > $(FIX_FAULT_DIR)/files.f
	$(call BENCH4_SIM,$(FIX_FAULT_DIR)/files.f,ring_reset_edge,$(FIX_FAULT_DIR)/ring_reset_edge.log) || true
	grep -m 1 '^ERROR .*ring reset .* after E0: E3 samples valid 0 .*expected the byte taken at E2' $(FIX_FAULT_DIR)/ring_reset_edge.log
	grep '^BENCH FAIL: ring_reset_edge, 8 errors' $(FIX_FAULT_DIR)/ring_reset_edge.log
	status=0; $(call BENCH4_SIM,$(FIX_FAULT_DIR)/files.f,status_core_reset,$(FIX_FAULT_DIR)/status_core_reset.log) || status=$$?; \
	  test $$status -ne 0 || grep -q '^BENCH FAIL' $(FIX_FAULT_DIR)/status_core_reset.log
	grep -m 1 'status word changed while the ring node sees its acknowledge' $(FIX_FAULT_DIR)/status_core_reset.log

# The four-state bench adds the new tests.
BENCH4_RUNS := $(BENCH4_RUNS) ring_reset_edge status_core_reset
