# Lane testbench in Poppy on a copy of the lane RTL with another ENGINES default, which sign-off cannot set
ENGINES_SIMULATOR ?= poppy
ENGINES_SIMULATION_THREADS ?= 4
ENGINES_WORK ?= build/engines
ENGINES_RTL ?= rtl
ENGINES ?= 4

# Runs as test:seed. The seed moves the order of the bench's stimulus, so each workload run has its rounds in
# another order.
ENGINES_RUNS ?= bank_burst:1 bank_burst:2 workload:1 workload:2 workload:3 workload:4 workload:5 workload:6

.PHONY: check-engines

define newline


endef

# $(1) is a run. Its log goes to the work folder, and a failed run adds its name to failed.txt.
define engines_run
	@status=0; log=$(ENGINES_WORK)/$(subst :,_seed,$(1)).log; \
	$(ENGINES_SIMULATOR) sim --threads $(ENGINES_SIMULATION_THREADS) --seed $(word 2,$(subst :, ,$(1))) \
		-f $(ENGINES_WORK)/files.f +incdir+. --top tpf_lane_tb +test=$(word 1,$(subst :, ,$(1))) \
		+seed=$(word 2,$(subst :, ,$(1))) > $$log 2>&1 || status=$$?; \
	figure=$$(grep -m1 '^FIGURE batch_cycles' $$log | cut -d' ' -f3); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
		echo "$(1): batch_cycles $${figure:-none}, PASS"; \
	else \
		echo "$(1): batch_cycles $${figure:-none}, FAIL (exit $$status, see $$log)"; \
		grep -m3 'BENCH FAIL' $$log; echo $(1) >> $(ENGINES_WORK)/failed.txt; \
	fi
endef

check-engines:
	@rm -rf $(ENGINES_WORK) && mkdir -p $(ENGINES_WORK)
	@python3 scripts/engines_rtl.py designs/tpf_lane.json $(ENGINES_RTL) $(ENGINES) $(ENGINES_WORK) || \
		{ echo "CHECK engines FAIL: no lane copy with ENGINES = $(ENGINES)"; exit 1; }
	$(foreach run,$(ENGINES_RUNS),$(call engines_run,$(run))$(newline))
	@if [ -s $(ENGINES_WORK)/failed.txt ]; then \
		echo "CHECK engines FAIL: $$(wc -l < $(ENGINES_WORK)/failed.txt) of $(words $(ENGINES_RUNS)) runs failed" \
			"with ENGINES = $(ENGINES)"; exit 1; fi
	@echo "CHECK engines PASS: $(words $(ENGINES_RUNS)) runs with ENGINES = $(ENGINES)"
