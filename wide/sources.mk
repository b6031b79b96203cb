# SOURCES
# The unchanged modules are release 1.4's patched copies, which the metal
# grade writes into its own build folder. The changed modules stand in
# wide/rtl.
.PHONY: wide-src
wide-src:
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory GRADE=metal metal-src

$(filter build/metal/%,$(RTL_FILES)): wide-src

$(SYNTH_DIR)/inputs.md5: wide-src

# SYNTHESIS
SYNTH_SCRIPT := tools/synth_wide.tcl
MACRO_LIB := $(NLDM)/fakeram_256x128.lib
