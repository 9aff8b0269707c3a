# Scan shift through every chain of the routed lane and top netlists
include tools/scan_shift.mk

FLOW_HOME ?= /opt/orfs/flow
SCAN_WORK ?= build/scansim
SCAN_LANE_NETLIST ?= build/tpf_lane/results/asap7/tpf_lane/base/6_final.v
SCAN_TOP_NETLIST ?= build/tpf_top/results/asap7/tpf_top/base/6_final.v
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS := $(wildcard model/sram/*.v)

.PHONY: scan-shift-lane scan-shift-top scan-shift-cut

# Chain table, cell wrappers and file list of a run; $(1) folder, $(2) netlist, $(3) module, $(4) shift clocks,
# $(5) generator options for hardened blocks, $(6) netlists of those blocks
define scan_inputs
	@rm -rf $(1) && mkdir -p $(1)
	@python3 scripts/scan_chains.py --netlist $(2) --top $(3) --shift-clocks $(4) $(5) --models $(CELL_MODELS) \
		--include $(1)/scan_chains.svh --cells $(1)/kit_cells.v --report $(1)/chains.txt
	@printf '%s\n' tb/scan/scan_shift_tb.sv $(6) $(2) $(SRAM_MODELS) $(1)/kit_cells.v \
		$(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v) > $(1)/files.f
endef

# Verdict from the bench's own lines and the simulator's exit
define scan_verdict
	@status=0; $(call scan_shift_simulation,$(1)) || status=$$?; \
	grep -E '^chain [0-9]+:' $(1)/simulation.log | grep -v ', ok$$' | head -20; \
	grep -cE '^chain [0-9]+: .*, ok$$' $(1)/simulation.log | sed 's/$$/ chains shifted correctly/'; \
	if [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(1)/simulation.log; then echo "SCAN SHIFT $(2) PASS"; exit 0; fi; \
	grep -m1 'SCAN SHIFT FAIL' $(1)/simulation.log || true; \
	echo "SCAN SHIFT $(2) FAIL (exit $$status, see $(1)/simulation.log)"; exit 1
endef

scan-shift-lane: $(SCAN_LANE_NETLIST)
	$(call scan_inputs,$(SCAN_WORK)/lane,$(SCAN_LANE_NETLIST),tpf_lane,scan_clk$(comma)core_clk,,)
	$(call scan_verdict,$(SCAN_WORK)/lane,lane)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
	$(call scan_inputs,$(SCAN_WORK)/top,$(SCAN_TOP_NETLIST),tpf_top,scan_clk,--block $(SCAN_LANE_NETLIST):tpf_lane,\
		$(SCAN_LANE_NETLIST))
	$(call scan_verdict,$(SCAN_WORK)/top,top)

# The bench must fail on a lane netlist with one scan net cut, made here from the routed one. The expected chains
# come from the whole netlist, so that the bench and not the chain tracer finds the cut.
scan-shift-cut: $(SCAN_LANE_NETLIST)
	$(call scan_inputs,$(SCAN_WORK)/cut,$(SCAN_LANE_NETLIST),tpf_lane,scan_clk$(comma)core_clk,,)
	@python3 tests/cases/cut_scan_net.py $(SCAN_LANE_NETLIST) $(SCAN_WORK)/cut/chains.txt 1 $(SCAN_WORK)/cut/cut.v
	@sed -i 's|^$(SCAN_LANE_NETLIST)$$|$(SCAN_WORK)/cut/cut.v|' $(SCAN_WORK)/cut/files.f
	@if $(MAKE) --no-print-directory -f scripts/scan_shift.mk scan-shift-judge SCAN_JUDGE=$(SCAN_WORK)/cut; then \
		echo "SCAN SHIFT cut: the bench passed a netlist with a cut chain"; exit 1; fi
	@grep -qE '^chain 1: .*FAIL$$' $(SCAN_WORK)/cut/simulation.log || \
		{ echo "SCAN SHIFT cut: chain 1 was not the one that failed"; exit 1; }
	@echo "SCAN SHIFT cut: the bench failed chain 1 as it must"

.PHONY: scan-shift-judge
scan-shift-judge:
	$(call scan_verdict,$(SCAN_JUDGE),cut)

comma := ,

$(sort $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)):
	@echo "SCAN SHIFT FAIL: no netlist $@, which the flow builds"; exit 1
