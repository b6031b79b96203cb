# TAPPED NETS OF RELEASE 1.3
# Each net of metal/taps.csv leaves release 1.3's final netlist on a port of
# its own, and the RTL signal it stands for leaves a copy of release 1.2's
# patched RTL on a port of the same name. The checker then proves every pair
# equal as it proves the released netlist in make eq.
TAPS_DIR := $(BUILD)/taps
TAPS_REAL = $(shell readlink -m $(TAPS_DIR))
TAPS_CSV := metal/taps.csv
TAPS_NETLIST := $(START_PNR)/final.v
TAPS_RTL_DIR := $(START_SRC)/rtl
TAPS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_eco.json"))["files"]))')
# Release 1.3 synthesizes release 1.2's patched RTL to the same netlist as
# release 1.2, whose build the spare grade makes first, so its stages guide.
TAPS_HINTS := build/eco/synth/stages

# The fault gives over0 the other interpolator's clip. A wrong net that
# differs only at a zero white level (eco_net_419, the compare ahead of its AND
# with the level check) ended without an answer (exit 2), which fails the
# target as well.
TAPS_FAULT_SIGNAL := over0
TAPS_FAULT_NET := eco_net_494

# One proof in folder $(1), with probes.py's options $(2). The exit code and
# the wall time go to files, so that the caller judges the outcome.
define probe_proof
	rm -rf $(1)/in $(1)/probe $(1)/report.json $(1)/run.log $(1)/eq.log $(1)/exit $(1)/seconds \
	    $(1)/verdict
	mkdir -p $(1)/in
	python3 metal/probes.py $(TAPS_CSV) $(TAPS_RTL_DIR) $(TAPS_NETLIST) $(1)/probe $(2)
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIB)) --remove-port scan_out \
	    -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(addprefix $(1)/probe/rtl/,$(notdir $(TAPS_RTL))) \
	    > $(1)/ref.log 2>&1 || { tail -n 40 $(1)/ref.log; exit 1; }
	python3 tools/drop_outputs.py $(1)/probe/netlist.v $(1)/in/netlist.v scan_out
	cp -r $(TAPS_HINTS) $(1)/in/stages
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBERTY@|$$(printf "'%s', " $(CELL_LIBS) $(MACRO_LIB) | sed 's/, $$//')|" \
	    -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings && echo dont_care || echo free)|" \
	    tools/eq_job.yaml > $(1)/job.yaml
	cd $(1) && start=$$(date +%s) && status=0 && \
	    { $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	    echo $$status > exit && echo $$(( $$(date +%s) - start )) > seconds
endef

.PHONY: taps taps-fault

$(TAPS_DIR)/inputs.md5: start-sources FORCE
	$(call content_stamp,$(TAPS_CSV) metal/probes.py $(TAPS_NETLIST) $(TAPS_RTL) tools/probes.mk tools/eq_job.yaml tools/drop_outputs.py,$(TOOL_VERSIONS))

$(TAPS_DIR)/pass: $(TAPS_DIR)/inputs.md5
	rm -f $@
	$(call probe_proof,$(TAPS_REAL),)
	test "$$(cat $(TAPS_REAL)/exit)" = 0 || { tail -n 20 $(TAPS_REAL)/run.log | cut -c 1-400; exit 1; }
	grep -h 'Verdict: EQUIVALENT' $(TAPS_REAL)/run.log | cut -c 1-400 > $@
	echo "wall time: $$(cat $(TAPS_REAL)/seconds) s" >> $@
	cat $@

taps: $(TAPS_DIR)/pass

# Only exit 1 with the swapped probe as the one port that differs counts.
# Exit 2 (no answer) or a difference on another port fails the target.
TAPS_FAULT_DIR = $(TAPS_REAL)/fault

taps-fault: start-sources
	$(call probe_proof,$(TAPS_FAULT_DIR),--swap $(TAPS_FAULT_SIGNAL)=$(TAPS_FAULT_NET))
	{ grep -h 'Verdict' $(TAPS_FAULT_DIR)/run.log | cut -c 1-400 || true; \
	  grep -o 'Found difference for PO: [^ ]*' $(TAPS_FAULT_DIR)/run.log | sort -u || true; \
	  echo "wall time: $$(cat $(TAPS_FAULT_DIR)/seconds) s"; } | tee $(TAPS_FAULT_DIR)/verdict
	test "$$(cat $(TAPS_FAULT_DIR)/exit)" = 1
	test "$$(grep -c 'Found difference for PO' $(TAPS_FAULT_DIR)/verdict)" = 1
	grep -qx 'Found difference for PO: probe_$(TAPS_FAULT_SIGNAL)' $(TAPS_FAULT_DIR)/verdict
