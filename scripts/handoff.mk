# Hand-off views of both levels, and their checks
include tools/flow.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

HANDOFF_SOURCE ?= $(BUILD_ROOT)
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# The lane's model is written from its layout constraints, which time the functional and scan paths together, as
# the views that the top was built with were.
HANDOFF_MODEL_SDC_tpf_lane := flow.sdc
HANDOFF_MODEL_SDC_tpf_top := func.sdc

HANDOFF_BLOCK_VIEWS := $(HANDOFF_SOURCE)/tpf_lane/views

# Flow variant of each level's routed database
HANDOFF_VARIANT_tpf_lane ?= base
HANDOFF_VARIANT_tpf_top ?= base

handoff_results = $(HANDOFF_SOURCE)/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT_$(1))

.PHONY: handoff handoff-lane handoff-top check-handoff check-handoff-bad

handoff:
	@mkdir -p $(HANDOFF_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f scripts/handoff.mk -j2 -O handoff-lane handoff-top || exit 1; \
	echo "handoff: both levels in $$(( $$(date +%s) - start )) s"
	@cd $(HANDOFF_DIR) && { \
		echo "# Hand-off views of tpf_top and tpf_lane, written by 'make handoff' at $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
		echo "# from the routed databases in $(HANDOFF_SOURCE), with the project at $$(git -C $(CURDIR) describe --always --dirty)"; \
		echo "# tpf_top from its flow variant $(HANDOFF_VARIANT_tpf_top), tpf_lane from $(HANDOFF_VARIANT_tpf_lane)"; \
		echo "# tpf_top parasitics: $(call handoff_results,tpf_top)/6_final.spef, extracted by" \
			"$$(sed -n 's/^\*PROGRAM "\(.*\)"/\1/p;/^\*PROGRAM/q' tpf_top_slow.spef)"; \
		echo "# tpf_lane parasitics: $(call handoff_results,tpf_lane)/6_final.spef, extracted by" \
			"$$(sed -n 's/^\*PROGRAM "\(.*\)"/\1/p;/^\*PROGRAM/q' tpf_lane_slow.spef)"; \
		sha256sum tpf_top.* tpf_top_*.* tpf_lane.* tpf_lane_*.*; } > MANIFEST
	@echo "handoff: views in $(HANDOFF_DIR), listed in MANIFEST"

# Model constraints
# The set_driving_cell lines are dropped, because the model would otherwise count the port driver into every arc.
define handoff_prepare
	@test -r $(call handoff_results,$(1))/6_final.odb || \
		{ echo "handoff: no routed database of $(1) in $(HANDOFF_SOURCE)"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/$(1)/sdc $(HANDOFF_LOGS)
	for file in constraints/$(1)/*.sdc; do \
		sed -e '/set_driving_cell/d' -e 's|constraints/$(1)/|$(HANDOFF_WORK)/$(1)/sdc/|g' \
			$$file > $(HANDOFF_WORK)/$(1)/sdc/$$(basename $$file) || exit 1; \
	done
endef

# Timing model of one corner, and the abstract where $(3) is 1
define handoff_corner
	$(call handoff_session,$(1),flow/common/handoff_views.tcl,\
		DB=$(call handoff_results,$(1))/6_final.odb SPEF=$(call handoff_results,$(1))/6_final.spef \
		VIEW_CORNER=$(2) VIEW_ABSTRACT=$(3) \
		VIEW_SDC=$(HANDOFF_WORK)/$(1)/sdc/$(HANDOFF_MODEL_SDC_$(1)) VIEW_DIR=$(HANDOFF_DIR) \
		VIEW_WORK=$(HANDOFF_WORK)/$(1) HANDOFF_BLOCK_VIEWS=$(HANDOFF_BLOCK_VIEWS),\
		$(HANDOFF_SOURCE),$(HANDOFF_LOGS)/$(1)_$(2).log)
endef

# Constraints of one mode
define handoff_mode
	$(call handoff_session,$(1),flow/common/handoff_sdc.tcl,\
		DB=$(call handoff_results,$(1))/6_final.odb VIEW_MODE=$(2) VIEW_MODE_SDC=constraints/$(1)/$(2).sdc \
		VIEW_SPEF=$(call handoff_results,$(1))/6_final.spef VIEW_DIR=$(HANDOFF_DIR) VIEW_WORK=$(HANDOFF_WORK)/$(1) \
		HANDOFF_BLOCK_VIEWS=$(HANDOFF_BLOCK_VIEWS),$(HANDOFF_SOURCE),$(HANDOFF_LOGS)/$(1)_$(2).log)
endef

# GDS, netlist and parasitics
# Every corner gets the same final SPEF, because ASAP7 has one set of extraction rules with no process or
# temperature variants. MANIFEST names the extractor that wrote it.
define handoff_copy
	cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF_DIR)/$(1).gds
	cp $(call handoff_results,$(1))/6_final.v $(HANDOFF_DIR)/$(1).v
	for corner in $(HANDOFF_CORNERS); do \
		cp $(call handoff_results,$(1))/6_final.spef $(HANDOFF_DIR)/$(1)_$$corner.spef || exit 1; \
	done
endef

define handoff_level
	$(call handoff_prepare,$(1))
	$(call handoff_corner,$(1),slow,1)
	$(call handoff_corner,$(1),typical,0)
	$(call handoff_corner,$(1),fast,0)
	$(call handoff_mode,$(1),func)
	$(call handoff_mode,$(1),shift)
	$(call handoff_copy,$(1))
endef

handoff-lane:
	$(call handoff_level,tpf_lane)

handoff-top:
	$(call handoff_level,tpf_top)

# Checks
CHECK_TIMER ?= sta -no_init -exit -threads 2
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_TECH ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
handoff_flow_variables = $(HANDOFF_SOURCE)/$(1)/objects/asap7/$(1)/base/vars.sh

# A check passes only on its PASS line and a clean exit, so one that stops any other way fails. Its whole log is
# kept, and only its tables and verdict are shown.
define handoff_check
	@mkdir -p $(HANDOFF_CHECKS)
	@$(2) > $(HANDOFF_CHECKS)/$(1).log 2>&1; status=$$?; log=$(HANDOFF_CHECKS)/$(1).log; \
	grep -E '^(layout|liberty|sdc): ' $$log; \
	if grep -q '^CHECK $(1) PASS' $$log && [ $$status -eq 0 ]; then echo "CHECK $(1) PASS"; exit 0; fi; \
	grep '^CHECK $(1) FAIL' $$log || echo "CHECK $(1) FAIL: stopped without a verdict (exit $$status), see $$log"; \
	exit 1
endef

# The lane's M1 and M2 rails and its M5 wires at the south and north pins reach up to 23 nm past its outline. The
# lane's check allows that, because the top is routed against the lane's abstract, which is held to the outline,
# and the top's layout is checked merged. The top is allowed nothing.
HANDOFF_OVERHANG_tpf_lane := 0.023
HANDOFF_OVERHANG_tpf_top := 0

# $(1) check name, $(2) design, $(3) folder of the views
handoff_layout = $(call handoff_check,$(1),$(CHECK_PYTHON) scripts/check_handoff.py layout --name $(1) \
	--design $(2) --lef $(3)/$(2).lef --gds $(3)/$(2).gds --tech $(HANDOFF_TECH) \
	--overhang $(HANDOFF_OVERHANG_$(2)))

# $(4) corner
handoff_liberty = $(call handoff_check,$(1),CHECK_NAME=$(1) CHECK_PART=liberty CHECK_DESIGN=$(2) CHECK_CORNER=$(4) \
	CHECK_LIB=$(3)/$(2)_$(4).lib CHECK_NETLIST=$(3)/$(2).v CHECK_SDC=$(3)/$(2)_func.sdc \
	CHECK_INSERTION=core_clk CHECK_WORK=$(HANDOFF_CHECKS)/work $(CHECK_TIMER) scripts/check_handoff.tcl)

# $(4) mode. The lane inside the top is read from its own hand-off model in the same folder.
handoff_sdc = $(call handoff_check,$(1),bash -c '. $(call handoff_flow_variables,$(2)) && CHECK_NAME=$(1) \
	CHECK_PART=sdc CHECK_DESIGN=$(2) CHECK_MODE=$(4) CHECK_SDC=$(3)/$(2)_$(4).sdc CHECK_NETLIST=$(3)/$(2).v \
	CHECK_VIEWS=$(3) HANDOFF_BLOCK_VIEWS=$(3) $(CHECK_TIMER) scripts/check_handoff.tcl')

HANDOFF_CHECK_TARGETS :=
define handoff_level_checks
HANDOFF_CHECK_TARGETS += check-handoff-layout-$(1)
check-handoff-layout-$(1):
	$$(call handoff_layout,handoff_layout_$(1),tpf_$(1),$$(HANDOFF_DIR))
$(foreach corner,$(HANDOFF_CORNERS),
HANDOFF_CHECK_TARGETS += check-handoff-liberty-$(1)-$(corner)
check-handoff-liberty-$(1)-$(corner):
	$$(call handoff_liberty,handoff_liberty_$(1)_$(corner),tpf_$(1),$$(HANDOFF_DIR),$(corner))
)
$(foreach mode,$(HANDOFF_MODES),
HANDOFF_CHECK_TARGETS += check-handoff-sdc-$(1)-$(mode)
check-handoff-sdc-$(1)-$(mode):
	$$(call handoff_sdc,handoff_sdc_$(1)_$(mode),tpf_$(1),$$(HANDOFF_DIR),$(mode))
)
endef
$(eval $(call handoff_level_checks,lane))
$(eval $(call handoff_level_checks,top))
.PHONY: $(HANDOFF_CHECK_TARGETS)

check-handoff:
	@$(MAKE) --no-print-directory -f scripts/handoff.mk -k -j4 -O $(HANDOFF_CHECK_TARGETS)

# Bad inputs
# Each case must fail its check with the expected fault named in the verdict. Failing for another reason fails
# this target too.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
handoff_break = $(CHECK_PYTHON) scripts/check_handoff.py break --design $(2) --views $(HANDOFF_DIR) \
	--out $(HANDOFF_BAD)/$(1) --case $(1) $(3)

# $(1) case, $(2) check target, $(3) check name, $(4) text of the expected verdict
define handoff_must_fail
	@echo "== bad input $(1): the check must fail on it"
	@if $(MAKE) --no-print-directory -f scripts/handoff.mk $(2) HANDOFF_CHECKS=$(HANDOFF_BAD)/checks BAD_CASE=$(1); then \
		echo "BAD INPUT $(1): the check passed, it should have failed"; exit 1; \
	elif grep '^CHECK $(3) FAIL' $(HANDOFF_BAD)/checks/$(3).log | grep -q -- '$(4)'; then \
		echo "BAD INPUT $(1): rejected, as it should be"; \
	else echo "BAD INPUT $(1): the check failed, but not on '$(4)'"; exit 1; fi
endef

check-handoff-bad:
	$(call handoff_break,lef_pin,tpf_top,--pin res_valid)
	$(call handoff_must_fail,lef_pin,handoff-check-layout-bad,handoff_layout_top,pin res_valid)
	$(call handoff_break,lef_outline,tpf_top)
	$(call handoff_must_fail,lef_outline,handoff-check-layout-bad,handoff_layout_top,is not the GDS outline)
	$(call handoff_break,gds_missing,tpf_top)
	$(call handoff_must_fail,gds_missing,handoff-check-layout-bad,handoff_layout_top,cannot read)
	$(call handoff_break,lib_port,tpf_top,--pin res_valid --corner fast)
	$(call handoff_must_fail,lib_port,handoff-check-liberty-bad,handoff_liberty_top_fast,res_valid)
	$(call handoff_break,sdc_port,tpf_top,--pin res_valid --mode shift)
	$(call handoff_must_fail,sdc_port,handoff-check-sdc-bad,handoff_sdc_top_shift,res_valid_typo)
	@echo "check-handoff-bad: every bad input rejected"

.PHONY: handoff-check-layout-bad handoff-check-liberty-bad handoff-check-sdc-bad
handoff-check-layout-bad:
	$(call handoff_layout,handoff_layout_top,tpf_top,$(HANDOFF_BAD)/$(BAD_CASE))

handoff-check-liberty-bad:
	$(call handoff_liberty,handoff_liberty_top_fast,tpf_top,$(HANDOFF_BAD)/$(BAD_CASE),fast)

handoff-check-sdc-bad:
	$(call handoff_sdc,handoff_sdc_top_shift,tpf_top,$(HANDOFF_BAD)/$(BAD_CASE),shift)
