# COMMANDS
SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -exit
PNR_PY := openroad -python -no_init -no_splash -exit
SIM := poppy
EQUIV := eqcheck
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version)

NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIB ?= $(NLDM)/fakeram_256x64.lib
CELL_LIBS := $(foreach vt,LVT SLVT RVT,\
    $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# SYNTHESIS
# A grade with other macros gives its own script.
SYNTH_SCRIPT ?= tools/synth.tcl

$(SYNTH_DIR)/inputs.md5: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk /opt/signoff/sdc.tcl,$(TOP) $(RTL_FILES) $(TOOL_VERSIONS))

# A run writes into next/ and replaces the results only when it succeeds, so a
# failed run leaves the last good netlist for the layout stages.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	rm -rf $(SYNTH_DIR)/next
	mkdir -p $(SYNTH_DIR)/next
	$(SYNTH) $(SYNTH_SCRIPT) $(TOP) $(SDC_FUNC) $(SYNTH_DIR)/next $(RTL_FILES) \
	    > $(SYNTH_DIR)/next/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/next/synth.log; exit 1; }
	grep -h 'FLOW-04[0-2]' $(SYNTH_DIR)/next/synth.log | cut -c 1-300 >> $(SYNTH_DIR)/next/summary.txt
	rm -rf $(SYNTH_DIR)/stages
	mv $(SYNTH_DIR)/next/* $(SYNTH_DIR)/
	rmdir $(SYNTH_DIR)/next
	cat $(SYNTH_DIR)/summary.txt

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs in in/.
EQ_REAL = $(shell readlink -m $(EQ_DIR))

$(EQ_DIR)/inputs.md5: FORCE
	$(call content_stamp,$(RTL_FILES) $(EQ_NETLIST) $(SYNTH_NETLIST) $(EQ_RENAME_INPUTS) tools/eq_job.yaml tools/drop_outputs.py tools/tools.mk,$(TOOL_VERSIONS))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.md5
	rm -rf $(EQ_REAL)/in $(EQ_REAL)/report.json $(EQ_REAL)/eq.log $@
	mkdir -p $(EQ_REAL)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIB)) --remove-port scan_out \
	    -o $(EQ_REAL)/in/ref.v --findings $(EQ_REAL)/in/ref.findings $(RTL_FILES) \
	    > $(EQ_REAL)/ref.log 2>&1 || { tail -n 40 $(EQ_REAL)/ref.log; exit 1; }
	python3 tools/drop_outputs.py $(EQ_NETLIST) $(EQ_REAL)/in/netlist.v scan_out
	$(if $(EQ_RENAME),$(EQ_RENAME) $(EQ_REAL)/in/netlist.v)
	cp -r $(SYNTH_DIR)/stages $(EQ_REAL)/in/stages
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBERTY@|$$(printf "'%s', " $(CELL_LIBS) $(MACRO_LIB) | sed 's/, $$//')|" \
	    -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_REAL)/in/ref.findings && echo dont_care || echo free)|" \
	    tools/eq_job.yaml > $(EQ_REAL)/job.yaml
	cd $(EQ_REAL) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -n 20 run.log | cut -c 1-400; exit 1; }
	grep -h 'Verdict' $(EQ_REAL)/run.log | cut -c 1-400 | tee $@
