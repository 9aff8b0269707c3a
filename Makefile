# TPF build: synthesis, layout and pictures of each level
include tools/flow.mk

.PHONY: lane synth-lane floorplan-lane place-lane report-lane image-lane clean-lane

LANE_RESULTS := $(call level_results,tpf_lane)

# Lane partition, one stage a target; each stage starts from the database of the one before
lane:
	$(MAKE) synth-lane
	$(MAKE) floorplan-lane
	$(MAKE) place-lane
	$(MAKE) report-lane
	$(MAKE) image-lane

synth-lane:
	$(call synthesize,tpf_lane)

floorplan-lane:
	$(call layout,tpf_lane,do-floorplan)
	$(call write_def,tpf_lane,2_floorplan)

place-lane:
	$(call layout,tpf_lane,do-place do-3_6_place_repair_timing)
	$(call write_def,tpf_lane,3_6_place_repair_timing)
	cp $(LANE_RESULTS)/3_6_place_repair_timing.def $(LANE_RESULTS)/placed.def

report-lane:
	$(call report,tpf_lane,2_floorplan)
	$(call report,tpf_lane,3_6_place_repair_timing)

image-lane:
	bash -c '. $(call level_objects,tpf_lane)/vars.sh && \
		DEF=$(LANE_RESULTS)/placed.def IMAGE=$(BUILD_ROOT)/tpf_lane/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/common/image.tcl' > $(call level_logs,tpf_lane)/image.log 2>&1

clean-lane:
	rm -rf $(call level_work,tpf_lane)
