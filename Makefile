# TPF build: synthesis, layout and pictures of each level
include tools/flow.mk
include flow/tpf_top/Makefile.inc
include tools/equivalence.mk
include ci.mk

.PHONY: lane synth-lane floorplan-lane place-lane cts-lane grt-lane route-lane finish-lane eco-lane views-lane \
	report-lane image-lane routed-image-lane clean-lane

LANE_RESULTS := $(call level_results,tpf_lane)
LANE_VIEWS := $(call level_work,tpf_lane)/views

# Picture of a DEF, drawn by OpenROAD; $(2) is the DEF and $(3) the picture
define image
	bash -c '. $(call level_objects,$(1))/vars.sh && DEF=$(2) IMAGE=$(3) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/common/image.tcl' > $(call level_logs,$(1))/$(basename $(notdir $(3))).log 2>&1
endef

# Lane partition, one stage a target; each stage starts from the database of the one before
lane:
	$(MAKE) synth-lane
	$(MAKE) floorplan-lane
	$(MAKE) place-lane
	$(MAKE) cts-lane
	$(MAKE) grt-lane
	$(MAKE) route-lane
	$(MAKE) finish-lane
	$(MAKE) eco-lane
	$(MAKE) views-lane
	$(MAKE) report-lane
	$(MAKE) image-lane
	$(MAKE) routed-image-lane

synth-lane:
	$(call synthesize,tpf_lane)

floorplan-lane:
	$(call layout,tpf_lane,do-floorplan)
	$(call write_def,tpf_lane,2_floorplan)

# The tree is built on the placement as repaired, not on the stock flow's copy from before the repair
place-lane:
	$(call layout,tpf_lane,do-place do-3_6_place_repair_timing)
	$(call write_def,tpf_lane,3_6_place_repair_timing)
	cp $(LANE_RESULTS)/3_6_place_repair_timing.def $(LANE_RESULTS)/placed.def
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb

cts-lane:
	$(call layout,tpf_lane,do-cts)
	$(call write_def,tpf_lane,4_cts)

grt-lane:
	$(call layout,tpf_lane,do-5_1_grt)
	$(call write_def,tpf_lane,5_1_grt)

# Detailed route with antenna repair, then filler cells
route-lane:
	$(call layout,tpf_lane,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call write_def,tpf_lane,5_route)

# Final database, DEF, netlist, parasitics and GDS
finish-lane:
	$(call layout,tpf_lane,do-finish do-gds)

# Repair of the last misses on the routed lane, shift first, then its final views again
eco-lane:
	$(call eco,tpf_lane,0,5,constraints/tpf_lane/shift.sdc)

# Abstract and timing views for the top, one corner a session. The constraints lose their set_driving_cell
# lines, which would otherwise count the port driver into every arc of the views.
views-lane:
	mkdir -p $(LANE_VIEWS)/sdc
	for file in flow lane lockups; do \
		sed -e '/set_driving_cell/d' -e 's|constraints/tpf_lane/|$(LANE_VIEWS)/sdc/|g' \
			constraints/tpf_lane/$$file.sdc > $(LANE_VIEWS)/sdc/$$file.sdc; \
	done
	$(call timing_view,tpf_lane,slow,$(LANE_VIEWS)/sdc/flow.sdc,$(LANE_VIEWS))
	$(call timing_view,tpf_lane,fast,$(LANE_VIEWS)/sdc/flow.sdc,$(LANE_VIEWS))
	$(call timing_view,tpf_lane,typical,$(LANE_VIEWS)/sdc/flow.sdc,$(LANE_VIEWS))

report-lane:
	$(call report,tpf_lane,2_floorplan,slow)
	$(call report,tpf_lane,3_6_place_repair_timing,slow)
	$(call report,tpf_lane,4_cts,slow)
	$(call report,tpf_lane,4_cts,fast)
	$(call report,tpf_lane,5_1_grt,slow)
	$(call report,tpf_lane,5_1_grt,fast)
	$(call report,tpf_lane,6_final,slow)
	$(call report,tpf_lane,6_final,fast)

image-lane:
	$(call image,tpf_lane,$(LANE_RESULTS)/placed.def,$(call level_work,tpf_lane)/placed.png)

routed-image-lane:
	$(call image,tpf_lane,$(LANE_RESULTS)/6_final.def,$(call level_work,tpf_lane)/routed.png)

clean-lane:
	rm -rf $(call level_work,tpf_lane)

# Hand-off views for chip integration, and their checks
.PHONY: handoff check-handoff
handoff:
	$(MAKE) --no-print-directory -f scripts/handoff.mk handoff

check-handoff:
	$(MAKE) --no-print-directory -f scripts/handoff.mk check-handoff

# Small copies of the layout pictures for runs/, with 64 colours
.PHONY: pictures
pictures: routed-image-lane routed-image-top image-top
	convert $(call level_work,tpf_lane)/routed.png -resize 700x -colors 64 runs/lane_routed.png
	convert $(call level_work,tpf_top)/routed.png -resize 1600x -colors 64 runs/top_routed.png
	convert $(call level_work,tpf_top)/placed.png -resize 1600x -colors 64 runs/top_placed.png

# Placed levels with their spare cell groups marked, drawn from the DEFs by scripts/spare_picture.py
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
SPARE_PICTURE_LEFS := $(addprefix $(KIT_LEF)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef)
.PHONY: spare-pictures
spare-pictures:
	python3 scripts/spare_picture.py $(LANE_RESULTS)/placed.def $(call level_work,tpf_lane)/spares.svg 700 \
		$(SPARE_PICTURE_LEFS) $(addprefix $(KIT_LEF)/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_128x64.lef)
	python3 scripts/spare_picture.py $(TOP_RESULTS)/placed.def $(call level_work,tpf_top)/spares.svg 1600 \
		$(SPARE_PICTURE_LEFS) $(addprefix $(KIT_LEF)/,fakeram7_256x256.lef fakeram_256x128.lef) \
		$(call level_work,tpf_top)/lane/tpf_lane.lef
	convert $(call level_work,tpf_lane)/spares.svg -colors 64 runs/lane_spares.png
	convert $(call level_work,tpf_top)/spares.svg -colors 64 runs/top_spares.png
