# GATE-LEVEL SIMULATION
SIM_THREADS ?= 2

# $(1) folder with files.f, $(2) top of the bench. The run starts from X in
# four states, with the timing blocks of the cell models off. Its exit status
# goes to sim.status and never stops make, so that the judging step reports a
# bench that did not build or did not finish.
define simulate_netlist
	@echo "simulation: log in $(1)/sim.log"
	@cd $(1) && { status=0; \
	  $(SIM) sim -f files.f --top $(2) -nospecify --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > sim.log 2>&1 || status=$$?; \
	  echo $$status > sim.status; }
endef

# RTL RUN WITH A VCD
# $(1) file list, $(2) plusargs, $(3) VCD, $(4) log. Unpacked arrays are
# dumped as well, because several register groups are arrays.
RTL_VCD_SIM = $(SIM) sim -f $(1) --top rze_tb --timescale 1ns/1ps \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -vcd $(3) +vcd_arrays $(2) > $(4) 2>&1
