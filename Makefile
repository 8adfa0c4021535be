# KOKANEE-VPU physical flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
VARIANT ?= base
export TMPDIR ?= /tmp

PARTITIONS = vpu_lane vpu_vmem
LEVELS = $(PARTITIONS) kokanee_vpu

# The platform sets DONT_USE_CELLS unconditionally, so ours goes on make's command line.
# DFFHQx4 is the only flop with Q and has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/flow/$(1) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

results = build/flow/$(1)/results/asap7/$(1)/$(VARIANT)

.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) views-$(level) check-floorplan-$(level))
.PHONY: test-check-floorplan ci-flow $(foreach level,$(LEVELS),picture-$(level))

# Stages
# The top is built on the placed partitions' views
synth-kokanee_vpu floorplan-kokanee_vpu place-kokanee_vpu: $(foreach level,$(PARTITIONS),views-$(level))

$(foreach level,$(LEVELS),synth-$(level)): synth-%:
	$(call orfs,$*) synth

$(foreach level,$(LEVELS),floorplan-$(level)): floorplan-%:
	$(call orfs,$*) floorplan

$(foreach level,$(LEVELS),place-$(level)): place-%:
	$(call orfs,$*) place
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_place

# Timing views and abstracts of the placed partitions, one corner a session
VIEWS_SOURCE ?= 3_place
$(foreach level,$(PARTITIONS),views-$(level)): views-%: place-%
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_WC CORNERS=WC VIEWS_SOURCE=$(VIEWS_SOURCE)
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_TC CORNERS=TC VIEWS_SOURCE=$(VIEWS_SOURCE)
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_BC CORNERS=BC VIEWS_SOURCE=$(VIEWS_SOURCE)

# Floorplan and scan targets on the placed database
CHECK_STAGE ?= 3_place
$(foreach level,$(LEVELS),check-floorplan-$(level)): check-floorplan-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_DB=$(CURDIR)/$(call results,$*)/$(CHECK_STAGE).odb

# The check must fail on a lane whose west bank is turned to R0, with its pins towards the core edge,
# and on one whose chain 3 is cut
test-check-floorplan:
	$(call orfs,vpu_lane) run RUN_SCRIPT=$(CURDIR)/scripts/flip_bank.tcl RUN_LOG_NAME_STEM=flip_bank \
		CHECK_SOURCE=$(CURDIR)/$(call results,vpu_lane)/$(CHECK_STAGE).odb \
		CHECK_DB=$(CURDIR)/$(call results,vpu_lane)/flipped_bank.odb
	! $(call orfs,vpu_lane) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_flipped \
		CHECK_DB=$(CURDIR)/$(call results,vpu_lane)/flipped_bank.odb
	grep -q "away from the logic band" build/flow/vpu_lane/logs/asap7/vpu_lane/$(VARIANT)/check_flipped.log
	@echo "test-check-floorplan: the flipped bank was caught"
	SCAN_DB=$(CURDIR)/$(call results,vpu_lane)/$(CHECK_STAGE).odb SCAN_BROKEN_DB=$(CURDIR)/$(call results,vpu_lane)/cut_chain.odb \
		SCAN_BREAK_CHAIN=3 openroad -no_init -exit scripts/scan_break.tcl
	! $(call orfs,vpu_lane) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_cut_chain \
		CHECK_DB=$(CURDIR)/$(call results,vpu_lane)/cut_chain.odb
	grep -q "chain 3 forks or breaks" build/flow/vpu_lane/logs/asap7/vpu_lane/$(VARIANT)/check_cut_chain.log
	@echo "test-check-floorplan: the cut scan chain was caught"

# CI: the lane through global placement, whose gate fails on unconstrained endpoints, constraints
# that match nothing, illegal macros or unconnected supplies, then the floorplan check and its test
ci-flow:
	$(call orfs,vpu_lane) 3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan-vpu_lane CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory test-check-floorplan CHECK_STAGE=3_3_place_gp

# Placement pictures for the run records
$(foreach level,$(LEVELS),picture-$(level)): picture-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture \
		PICTURE_DB=$(CURDIR)/$(call results,$*)/3_place.odb PICTURE_BOXES=$(CURDIR)/$(call results,$*)/3_place.boxes
	PICTURE_BOXES=$(call results,$*)/3_place.boxes PICTURE=runs/$*_placed.png klayout -zz -r flow/scripts/picture.py

include tb/bench.mk
include tb/unit/unit.mk
include ci.mk
include scan.mk
