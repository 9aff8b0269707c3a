# Range rounding: a functional ECO on the released top's routed database
.PHONY: eco-source-range-rounding synth-range-rounding patch-range-rounding eco-range-rounding \
	report-range-rounding difference-range-rounding

ECO_RANGE_WORK := $(BUILD_ROOT)/eco/range_rounding
ECO_RANGE_SOURCE := $(ECO_RANGE_WORK)/src
ECO_RANGE_RESULTS := $(BUILD_ROOT)/tpf_top/results/asap7/tpf_top/range_rounding
ECO_RANGE_OBJECTS := $(BUILD_ROOT)/tpf_top/objects/asap7/tpf_top/range_rounding
ECO_RANGE_LOGS := $(BUILD_ROOT)/tpf_top/logs/asap7/tpf_top/range_rounding
RELEASE_TOP_RESULTS := $(call level_results,tpf_top)

synth-range-rounding patch-range-rounding eco-range-rounding report-range-rounding: THREADS = 8

# The released sources with the ECO's patches, in a copy under the build folder
eco-source-range-rounding:
	rm -rf $(ECO_RANGE_SOURCE)
	mkdir -p $(ECO_RANGE_SOURCE)
	cp -r rtl tb model $(ECO_RANGE_SOURCE)/
	for file in eco/range_rounding/*.patch; do patch -p1 -s -d $(ECO_RANGE_SOURCE) < $$file || exit 1; done

# The patched RTL synthesized alone, the reference of the equivalence proof
synth-range-rounding: eco-source-range-rounding
	$(call synthesize_sources,tpf_top,$$(ls $(ECO_RANGE_SOURCE)/rtl/common/*.v $(ECO_RANGE_SOURCE)/rtl/top/*.v | sort),$(ECO_RANGE_WORK)/synth)

# The netlist patch, made again from the released netlist and the new synthesis; it must equal the committed one
patch-range-rounding:
	bash -c '. $(call level_objects,tpf_top)/vars.sh && python3 scripts/eco_patch.py $(RELEASE_TOP_RESULTS)/6_final.v \
		$(ECO_RANGE_WORK)/synth/tpf_top.v $$PLATFORM_DIR/lib/NLDM $(ECO_RANGE_WORK)/patch.tcl' \
		> $(ECO_RANGE_WORK)/patch.log 2>&1 || (tail -5 $(ECO_RANGE_WORK)/patch.log; exit 1)
	tail -1 $(ECO_RANGE_WORK)/patch.log
	diff eco/range_rounding/patch.tcl $(ECO_RANGE_WORK)/patch.tcl

# The ECO on the released top's final database, then the flow's final report and GDS of the ECO's variant, and
# parasitics extracted from its DEF as for the released top
eco-range-rounding:
	$(call orfs_variant,tpf_top,range_rounding) vars
	mkdir -p $(ECO_RANGE_RESULTS) $(ECO_RANGE_LOGS) $(BUILD_ROOT)/tpf_top/reports/asap7/tpf_top/range_rounding
	cp $(RELEASE_TOP_RESULTS)/5_route.sdc $(ECO_RANGE_RESULTS)/5_route.sdc
	bash -c '. $(ECO_RANGE_OBJECTS)/vars.sh && ECO_START=$(RELEASE_TOP_RESULTS)/6_final.odb \
		ECO_START_SPEF=$(RELEASE_TOP_RESULTS)/6_final.spef ECO_START_SDC=$(RELEASE_TOP_RESULTS)/6_final.sdc \
		ECO_PATCH=eco/range_rounding/patch.tcl \
		$(LAYOUT_EXE) -exit -no_init -threads $(THREADS) eco/range_rounding/layout.tcl' \
		> $(ECO_RANGE_LOGS)/eco_range_rounding.log 2>&1 || (tail -20 $(ECO_RANGE_LOGS)/eco_range_rounding.log; exit 1)
	grep '^eco:' $(ECO_RANGE_LOGS)/eco_range_rounding.log
	$(call orfs_variant,tpf_top,range_rounding) do-6_final.sdc do-6_report do-gds
	bash -c '. $(ECO_RANGE_OBJECTS)/vars.sh && DEF=$(ECO_RANGE_RESULTS)/6_final.def SPEF=$(ECO_RANGE_RESULTS)/6_final.spef \
		openroad -no_splash -no_init -exit -threads $(THREADS) flow/common/extract.tcl' \
		> $(ECO_RANGE_LOGS)/extract_6_final.log 2>&1 || (tail -20 $(ECO_RANGE_LOGS)/extract_6_final.log; exit 1)

# Timing of the released and the ECO's top in both modes at both corners, from their own extractions
define eco_range_report
	bash -c '. $(ECO_RANGE_OBJECTS)/vars.sh && DB=$(1)/6_final.odb SDC=constraints/tpf_top/$(2).sdc REPORT_CORNER=$(3) \
		$(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/common/report.tcl' > $(ECO_RANGE_WORK)/$(4)_$(2)_$(3).rpt 2>&1
	grep -A2 '^== setup\|^== hold' $(ECO_RANGE_WORK)/$(4)_$(2)_$(3).rpt | grep 'worst\|==' | tr '\n' ' '; echo
endef

report-range-rounding:
	$(call eco_range_report,$(RELEASE_TOP_RESULTS),func,slow,released)
	$(call eco_range_report,$(RELEASE_TOP_RESULTS),func,fast,released)
	$(call eco_range_report,$(RELEASE_TOP_RESULTS),shift,slow,released)
	$(call eco_range_report,$(RELEASE_TOP_RESULTS),shift,fast,released)
	$(call eco_range_report,$(ECO_RANGE_RESULTS),func,slow,eco)
	$(call eco_range_report,$(ECO_RANGE_RESULTS),func,fast,eco)
	$(call eco_range_report,$(ECO_RANGE_RESULTS),shift,slow,eco)
	$(call eco_range_report,$(ECO_RANGE_RESULTS),shift,fast,eco)

# What synthesis says the change costs, the estimate behind the sign-off configuration's goals
difference-range-rounding:
	bash -c '. $(call level_objects,tpf_top)/vars.sh && python3 scripts/synthesis_difference.py \
		$(call level_synth,tpf_top)/tpf_top.v $(ECO_RANGE_WORK)/synth/tpf_top.v $$PLATFORM_DIR/lib/NLDM' \
		| tee $(ECO_RANGE_WORK)/difference.txt
