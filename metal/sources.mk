# RELEASE 1.4 SOURCES
# The derivative and the power recovery level start from release 1.4's RTL
# and bench: rtl/ and tb/ with release 1.2's patches (eco/) and then release
# 1.4's (metal/). The copies stand in build/eco/src and build/metal/src, where
# the ECO and metal grades of releases 1.2 to 1.4 made them. Each tree is
# copied whole and patched in a scratch folder, and replaces the last copy
# only when the patch applies cleanly.
PATCHED_ECO := build/eco/src
PATCHED_METAL := build/metal/src

# $(1) source folder, $(2) patched folder, $(3) tree, $(4) patch
define apply_release_patch
	@rm -rf $(2)/next
	@mkdir -p $(2)/next/$(3) $(2)/$(3)
	@cp -p $(1)/* $(2)/next/$(3)/
	@cd $(2)/next && patch --quiet --no-backup-if-mismatch -p1 --fuzz=0 < $(CURDIR)/$(4)
	@for file in $(2)/next/$(3)/*; do \
	  cmp -s $$file $(2)/$(3)/$$(basename $$file) || cp $$file $(2)/$(3)/; \
	done
	@rm -rf $(2)/next
endef

$(PATCHED_ECO)/rtl.md5: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv) eco/rtl.patch,)

$(PATCHED_ECO)/tb.md5: FORCE
	$(call content_stamp,$(wildcard tb/*.sv) eco/tb.patch,)

$(PATCHED_ECO)/rtl.done: $(PATCHED_ECO)/rtl.md5
	$(call apply_release_patch,rtl,$(PATCHED_ECO),rtl,eco/rtl.patch)
	@touch $@

$(PATCHED_ECO)/tb.done: $(PATCHED_ECO)/tb.md5
	$(call apply_release_patch,tb,$(PATCHED_ECO),tb,eco/tb.patch)
	@touch $@

$(PATCHED_METAL)/rtl.md5: $(PATCHED_ECO)/rtl.done FORCE
	$(call content_stamp,$(wildcard $(PATCHED_ECO)/rtl/*.sv) metal/rtl.patch,)

$(PATCHED_METAL)/tb.md5: $(PATCHED_ECO)/tb.done FORCE
	$(call content_stamp,$(wildcard $(PATCHED_ECO)/tb/*.sv) metal/tb.patch,)

$(PATCHED_METAL)/rtl.done: $(PATCHED_METAL)/rtl.md5
	$(call apply_release_patch,$(PATCHED_ECO)/rtl,$(PATCHED_METAL),rtl,metal/rtl.patch)
	@touch $@

$(PATCHED_METAL)/tb.done: $(PATCHED_METAL)/tb.md5
	$(call apply_release_patch,$(PATCHED_ECO)/tb,$(PATCHED_METAL),tb,metal/tb.patch)
	@touch $@

.PHONY: eco-src metal-src
eco-src: $(PATCHED_ECO)/rtl.done $(PATCHED_ECO)/tb.done

metal-src: $(PATCHED_METAL)/rtl.done $(PATCHED_METAL)/tb.done
