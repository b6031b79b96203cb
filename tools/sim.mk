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
