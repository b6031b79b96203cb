# BENCH
# The bench is release 1.4's patched copy with lp/tb.patch applied after
# metal/tb.patch, in a copy under this grade's build folder, so that tb/ and
# metal/ stay as released. The patch adds the gated groups' assertions.
LP_TB_SRC := $(BUILD)/src/tb
LP_TB_NEXT := $(BUILD)/src/tb_next
LP_TB_PATCH := lp/tb.patch
RELEASED_TB_SRC := build/metal/src/tb
LP_TB_FILES := rze_tb.sv rze_tb_pkg.sv fakeram_256x64.sv

.PHONY: lp-tb-start lp-tb-src
lp-tb-start:
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory GRADE=metal metal-src

$(BUILD)/src/tb.md5: lp-tb-start FORCE
	$(call content_stamp,$(addprefix $(RELEASED_TB_SRC)/,$(LP_TB_FILES)) $(wildcard $(LP_TB_PATCH)),)

# The copy is patched in a scratch folder and replaces the last copy only
# when the patch applies cleanly.
$(BUILD)/src/tb.done: $(BUILD)/src/tb.md5
	@rm -rf $(LP_TB_NEXT)
	@mkdir -p $(LP_TB_NEXT)/tb $(LP_TB_SRC)
	@cp -p $(addprefix $(RELEASED_TB_SRC)/,$(LP_TB_FILES)) $(LP_TB_NEXT)/tb/
	@if [ -s $(LP_TB_PATCH) ]; then \
	  cd $(LP_TB_NEXT) && patch --quiet --no-backup-if-mismatch -p1 --fuzz=0 < $(CURDIR)/$(LP_TB_PATCH); \
	fi
	@for file in $(LP_TB_NEXT)/tb/*; do \
	  cmp -s $$file $(LP_TB_SRC)/$$(basename $$file) || cp $$file $(LP_TB_SRC)/; \
	done
	@rm -rf $(LP_TB_NEXT)
	@touch $@

$(filter $(LP_TB_SRC)/%,$(BENCH4_FILES)): $(BUILD)/src/tb.done

lp-tb-src: $(BUILD)/src/tb.done

# The sign-off's bench, macro model and power runs read the patched copies.
bench bench4 signoff power-mbist: lp-tb-src

# The four-state bench adds release 1.4's white-level and clip runs.
BENCH4_RUNS := $(BENCH4_RUNS) frameend,white_level,clipped
