# Tools behind the flow: gatesyn synthesizes, laypnr runs the stock ORFS flow and writes DEF
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
BUILD_ROOT := $(abspath build)

# Folders of a level, $(1) is the level's name
level_work = $(BUILD_ROOT)/$(1)
level_results = $(BUILD_ROOT)/$(1)/results/asap7/$(1)/base
level_objects = $(BUILD_ROOT)/$(1)/objects/asap7/$(1)/base
level_logs = $(BUILD_ROOT)/$(1)/logs/asap7/$(1)/base
level_synth = $(BUILD_ROOT)/$(1)/synth

# Limits that only laypnr's tree builder takes, for a level's CTS_ARGS. Skew is bounded at 30 ps, so that routing
# leaves a partition within its 50 ps; unbounded, the builder spends skew on timing. A slew of 60 ps at SS on the
# register clock pins keeps them under the kit's 60 ps at typical.
TREE_LIMITS ?= -max_skew 30 -max_slew 60

# Repair settings that only laypnr takes, by level; stage_setup.tcl sources them at each stage and the ECO
REPAIR_SETTINGS_tpf_lane := $(CURDIR)/tools/lane_repair.tcl

# The stock flow on one level; the netlist and SDC of synthesis count as made. Its stages run one at a time even
# under make -j, where two stages of one call would otherwise start together.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call level_work,$(1)) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) TREE_LIMITS="$(TREE_LIMITS)" \
	REPAIR_SETTINGS_TCL="$(REPAIR_SETTINGS_$(1))" \
	-o $(call level_results,$(1))/1_2_yosys.v -o $(call level_results,$(1))/1_2_yosys.sdc

# Synthesis effort by level. With normal effort the lane's netlist left the sort engine's scan compare 16 ps
# short of the clock after the ECO; with high effort the same RTL closed with 12 ps to spare.
SYNTH_EFFORT_tpf_lane := high

# Synthesis of a level from the flow's variables, then its first database
define synthesize
	$(call orfs,$(1)) vars
	mkdir -p $(call level_synth,$(1)) $(call level_results,$(1))
	bash -c 'set -o pipefail; . $(call level_objects,$(1))/vars.sh && SYNTH_EFFORT=$(SYNTH_EFFORT_$(1)) \
		$(SYNTHESIS_EXE) tools/synth.tcl $(call level_synth,$(1)) $(THREADS) 2>&1 | tee $(call level_synth,$(1))/synth.log'
	cp $(call level_synth,$(1))/$(1).v $(call level_results,$(1))/1_2_yosys.v
	cp $$(bash -c '. $(call level_objects,$(1))/vars.sh && echo $$SDC_FILE') $(call level_results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth
endef

# One stage of the stock flow, $(2) is its ORFS target
define layout
	$(call orfs,$(1)) $(2)
endef

# DEF of a stage's database, $(2) is the database's stem
define write_def
	cd $(call level_results,$(1)) && \
		DB=$(2).odb DEF=$(2).def $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) $(CURDIR)/flow/common/write_def.tcl \
		> $(call level_logs,$(1))/$(2)_def.log 2>&1
endef

# Figures of a saved stage at one corner, $(2) is the database's stem and $(3) the corner; constraints are read
# from the project's root
define report
	bash -c '. $(call level_objects,$(1))/vars.sh && \
		DB=$(call level_results,$(1))/$(2).odb SDC=$$SDC_FILE REPORT_CORNER=$(3) \
		$(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/common/report.tcl' \
		> $(call level_work,$(1))/$(2)_$(3).rpt 2>&1
endef

# Timing view of a routed level at one corner, in a session with only that corner's libraries; $(2) is the corner,
# $(3) the constraints and $(4) the folder of the views. The slow corner's session also writes the abstract.
define timing_view
	bash -c '. $(call level_objects,$(1))/vars.sh && \
		DB=$(call level_results,$(1))/6_final.odb SPEF=$(call level_results,$(1))/6_final.spef \
		VIEW_CORNER=$(2) VIEW_SDC=$(3) VIEW_DIR=$(4) \
		$(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/common/views.tcl' > $(4)/$(1)_$(2).log 2>&1
endef

# Hand-off session on a routed level, one corner or mode a session. $(2) is the script, $(3) its variables, $(4)
# the build tree of the run that made the database and $(5) the log.
HANDOFF_THREADS ?= 4
define handoff_session
	bash -c '. $(4)/$(1)/objects/asap7/$(1)/base/vars.sh && $(3) \
		$(LAYOUT_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(2)' > $(5) 2>&1 || (tail -20 $(5); exit 1)
endef

# ECO on a routed level, then the flow's finish step again from the repaired database; $(2) and $(3) are the
# setup and hold margins of the repair in ps and $(4), where given, the level's shift-mode constraints for a
# hold-only pass ahead of the one in the layout constraints.
define eco_pass
	$(call extract,$(1),$(basename $(2)))
	bash -c '. $(call level_objects,$(1))/vars.sh && ECO_IN=$(2) ECO_OUT=$(3) ECO_SDC=$(4) ECO_HOLD_ONLY=$(5) \
		REPAIR_SETTINGS_TCL="$(REPAIR_SETTINGS_$(1))" \
		ECO_SETUP_MARGIN=$(6) ECO_HOLD_MARGIN=$(7) ECO_SPEF=$(call level_results,$(1))/$(basename $(2)).spef \
		$(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/common/eco.tcl' > $(call level_logs,$(1))/eco_$(3).log 2>&1 \
		|| (tail -20 $(call level_logs,$(1))/eco_$(3).log; exit 1)
	grep '^eco:\|^worst slack\|^tns\|^port reference' $(call level_logs,$(1))/eco_$(3).log
endef

define eco
	$(if $(4),$(call eco_pass,$(1),5_route.odb,5_eco_shift,$(CURDIR)/$(4),1,0,$(3)))
	$(call eco_pass,$(1),$(if $(4),5_eco_shift.odb,5_route.odb),6_1_fill,$$SDC_FILE,0,$(2),$(3))
	$(call orfs,$(1)) do-6_final.sdc do-6_report do-gds
	$(call extract,$(1),6_final)
endef

# Parasitics of a routed stage from its DEF, $(2) is the stage's stem. The router's own extraction gave the top's
# clock H-tree about 11% less capacitance than sign-off's and its flops 40 ps less clock latency at FF, so this
# step runs OpenROAD's extractor on the DEF with the kit's via resistances, as sign-off does, and its SPEF takes
# the place of the router's.
define extract
	bash -c '. $(call level_objects,$(1))/vars.sh && DEF=$(call level_results,$(1))/$(2).def \
		SPEF=$(call level_results,$(1))/$(2).spef \
		openroad -no_splash -no_init -exit -threads $(THREADS) flow/common/extract.tcl' \
		> $(call level_logs,$(1))/extract_$(2).log 2>&1 || (tail -20 $(call level_logs,$(1))/extract_$(2).log; exit 1)
endef
