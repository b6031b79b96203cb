# DERIVATIVE BENCH
# The bench is release 1.4's patched copy with wide/tb.patch applied after
# metal/tb.patch, in a copy under this grade's build folder, so that tb/ and
# metal/ stay as released. The macro model stands whole in wide/tb. A grade
# built on this one adds its own patch after it (WIDE_TB_PATCHES).
WIDE_TB_SRC := $(BUILD)/src/tb
WIDE_TB_NEXT := $(BUILD)/src/tb_next
WIDE_TB_PATCHES ?= wide/tb.patch
RELEASED_TB_SRC := build/metal/src/tb
WIDE_TB_FILES := rze_tb.sv rze_tb_pkg.sv

.PHONY: wide-tb-start wide-tb-src
wide-tb-start: metal-src

$(BUILD)/src/tb.md5: wide-tb-start FORCE
	$(call content_stamp,$(addprefix $(RELEASED_TB_SRC)/,$(WIDE_TB_FILES)) $(WIDE_TB_PATCHES),)

# The copy is patched in a scratch folder and replaces the last copy only
# when the patch applies cleanly.
$(BUILD)/src/tb.done: $(BUILD)/src/tb.md5
	@rm -rf $(WIDE_TB_NEXT)
	@mkdir -p $(WIDE_TB_NEXT)/tb $(WIDE_TB_SRC)
	@cp -p $(addprefix $(RELEASED_TB_SRC)/,$(WIDE_TB_FILES)) $(WIDE_TB_NEXT)/tb/
	@for tb_patch in $(WIDE_TB_PATCHES); do \
	  if [ -s $$tb_patch ]; then \
	    (cd $(WIDE_TB_NEXT) && patch --quiet --no-backup-if-mismatch -p1 --fuzz=0 < $(CURDIR)/$$tb_patch) || exit 1; \
	  fi; \
	done
	@for file in $(WIDE_TB_NEXT)/tb/*; do \
	  cmp -s $$file $(WIDE_TB_SRC)/$$(basename $$file) || cp $$file $(WIDE_TB_SRC)/; \
	done
	@rm -rf $(WIDE_TB_NEXT)
	@touch $@

$(filter $(WIDE_TB_SRC)/%,$(BENCH4_FILES)): $(BUILD)/src/tb.done

wide-tb-src: $(BUILD)/src/tb.done

# The sign-off's bench, macro model and power runs read the patched copies.
bench bench4 signoff power-mbist: wide-tb-src

# The four-state bench adds release 1.4's white-level and clip runs and the
# resets in a partly assembled word.
BENCH4_RUNS := $(BENCH4_RUNS) frameend,white_level,clipped word_reset

# ROW START FAULT
# A writer that takes the third and fourth beats of a row before the row's
# buffer is granted must fail the row start run.
WIDE_FAULT_DIR := $(BENCH4_DIR)/rowstart_fault
WIDE_FAULT_WRITER := $(WIDE_FAULT_DIR)/rze_stripe_writer.sv

.PHONY: rowstart-fault
rowstart-fault: wide-tb-src $(RTL_FILES)
	@mkdir -p $(WIDE_FAULT_DIR)
	sed "s/return ~word_valid | (rows_granted != 2'd0);/return ~word_valid | (rows_granted != 2'd0) | (beat_q < 4);/" \
	    $(filter %/rze_stripe_writer.sv,$(RTL_FILES)) > $(WIDE_FAULT_WRITER)
	! cmp -s $(filter %/rze_stripe_writer.sv,$(RTL_FILES)) $(WIDE_FAULT_WRITER)
	@printf '%s\n' tb/kit_cells.sv $(patsubst %/rze_stripe_writer.sv,$(WIDE_FAULT_WRITER),$(RTL_FILES)) $(BENCH4_FILES) \
	    > $(WIDE_FAULT_DIR)/files.f
	$(call BENCH4_SIM,$(WIDE_FAULT_DIR)/files.f,rowstart,$(WIDE_FAULT_DIR)/rowstart.log) || true
	grep -m 1 '^ERROR.*row start of small: in_ready is 1 while the row waits for a buffer' $(WIDE_FAULT_DIR)/rowstart.log
	grep -m 1 '^ERROR.*row start of small: [0-9]* beats taken with the output held, expected 226' $(WIDE_FAULT_DIR)/rowstart.log
	! grep -q '^BENCH PASS' $(WIDE_FAULT_DIR)/rowstart.log
