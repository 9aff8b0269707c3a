# Scan shift simulation in Poppy: zero-delay gate models from X, so the chains are judged on logic alone
SCAN_SIMULATOR ?= poppy
SCAN_SIMULATION_THREADS ?= 4

# $(1) is the run's folder, holding files.f and scan_chains.svh; the log is written there
define scan_shift_simulation
	$(SCAN_SIMULATOR) sim -nospecify --threads $(SCAN_SIMULATION_THREADS) --seed 1 -f $(1)/files.f +incdir+$(1) \
		--top scan_shift_tb > $(1)/simulation.log 2>&1
endef
