# WHITE-LEVEL ECO
# The ECO grade starts from release 1.0's routed database. Its RTL and bench
# are the released files with the patches of this folder applied, in copies
# under the ECO's build folder, so that rtl/ and tb/ stay as released.
ECO_SRC := $(BUILD)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch
RELEASED_PNR := build/pnr

# Each tree is copied whole and patched in a scratch folder, and replaces the
# last copy only when the patch applies cleanly.
define apply_patch
	@rm -rf $(ECO_SRC)/next
	@mkdir -p $(ECO_SRC)/next/$(1) $(ECO_SRC)/$(1)
	@cp -p $(1)/* $(ECO_SRC)/next/$(1)/
	@cd $(ECO_SRC)/next && patch --quiet --no-backup-if-mismatch -p1 --fuzz=0 < $(CURDIR)/$(2)
	@for file in $(ECO_SRC)/next/$(1)/*; do \
	  cmp -s $$file $(ECO_SRC)/$(1)/$$(basename $$file) || cp $$file $(ECO_SRC)/$(1)/; \
	done
	@rm -rf $(ECO_SRC)/next
endef

$(ECO_SRC)/rtl.md5: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv) $(ECO_RTL_PATCH),)

$(ECO_SRC)/tb.md5: FORCE
	$(call content_stamp,$(wildcard tb/*.sv) $(ECO_TB_PATCH),)

$(ECO_SRC)/rtl.done: $(ECO_SRC)/rtl.md5
	$(call apply_patch,rtl,$(ECO_RTL_PATCH))
	@touch $@

$(ECO_SRC)/tb.done: $(ECO_SRC)/tb.md5
	$(call apply_patch,tb,$(ECO_TB_PATCH))
	@touch $@

$(RTL_FILES): $(ECO_SRC)/rtl.done
$(BENCH4_FILES): $(ECO_SRC)/tb.done

.PHONY: eco-src
eco-src: $(ECO_SRC)/rtl.done $(ECO_SRC)/tb.done

$(SYNTH_DIR)/inputs.md5 bench bench4: eco-src
