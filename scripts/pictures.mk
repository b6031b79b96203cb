# RELEASE PICTURES
# Each picture marks the cells that a release added over the whole die of its
# final layout. The final DEFs are read as they stand in the build folder and
# are not prerequisites, so that a picture never rebuilds a layout. Build them
# first with make GRADE=eco and make GRADE=spare.
PICTURE_DIR ?= build/pictures
ECO_FINAL_DEF := build/eco/pnr/final.def
SPARE_FINAL_DEF := build/spare/pnr/final.def
RELEASED_FINAL_DEF := build/pnr/final.def

draw_picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(1) \
	MARKED_CELLS=$(2) LAYOUT_IMAGE=$(CURDIR)/$(3) $(OPENROAD) -no_init -exit scripts/layout_picture.tcl

# Standard cells of a DEF, without fill and taps
picture_cells = awk '/^COMPONENTS/{on=1; next} /^END COMPONENTS/{on=0} on && $$1 == "-" && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ {print $$2}' $(1) | sort

.PHONY: eco-picture spare-picture

# Release 1.2 over release 1.0
eco-picture: scripts/layout_picture.tcl
	@for def in $(ECO_FINAL_DEF) $(RELEASED_FINAL_DEF); do test -f $$def || { echo "missing $$def"; exit 1; }; done
	@mkdir -p $(PICTURE_DIR)
	comm -13 <($(call picture_cells,$(RELEASED_FINAL_DEF))) <($(call picture_cells,$(ECO_FINAL_DEF))) \
	  > $(PICTURE_DIR)/eco_cells.txt
	@echo "cells the ECO added: $$(wc -l < $(PICTURE_DIR)/eco_cells.txt)"
	$(call draw_picture,$(ECO_FINAL_DEF),$(PICTURE_DIR)/eco_cells.txt,doc/layout_eco.png)

# Release 1.3's spares and the hold cells of their scan links
spare-picture: scripts/layout_picture.tcl
	@test -f $(SPARE_FINAL_DEF) || { echo "missing $(SPARE_FINAL_DEF)"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	awk '/^COMPONENTS/{on=1; next} /^END COMPONENTS/{on=0} on && $$1 == "-" && $$2 ~ /^(spare_|link_hold_)/ {print $$2}' \
	  $(SPARE_FINAL_DEF) > $(PICTURE_DIR)/spare_cells.txt
	@echo "spare and hold cells: $$(wc -l < $(PICTURE_DIR)/spare_cells.txt)"
	$(call draw_picture,$(SPARE_FINAL_DEF),$(PICTURE_DIR)/spare_cells.txt,doc/layout_spare.png)
