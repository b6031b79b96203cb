# SOURCES
# The unchanged modules are release 1.4's patched copies in build/metal/src
# (metal/sources.mk). The changed modules stand in wide/rtl.
.PHONY: wide-src
wide-src: metal-src

$(filter build/metal/%,$(RTL_FILES)): wide-src

$(SYNTH_DIR)/inputs.md5: wide-src

# SYNTHESIS
SYNTH_SCRIPT := tools/synth_wide.tcl
MACRO_LIB := $(NLDM)/fakeram_256x128.lib
