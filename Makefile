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

# -j1: the flow's do- targets carry no order among themselves, so under make -j they would run at once;
# each tool takes NUM_CORES threads instead.
# The top's steps start once the partitions' flows have ended, so they take TOP_NUM_CORES. At 7 threads
# its ECO session's router pass took 33 minutes an attempt (clean-e); clean-c's top ran at 14.
TOP_NUM_CORES ?= 14
orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/flow/$(1) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(if $(filter kokanee_vpu,$(1)),$(TOP_NUM_CORES),$(NUM_CORES)) \
	DONT_USE_CELLS='$(DONT_USE)'

results = build/flow/$(1)/results/asap7/$(1)/$(VARIANT)

STAGES = synth floorplan place cts grt route eco final views
.PHONY: levels $(foreach stage,$(STAGES),$(foreach level,$(LEVELS),$(stage)-$(level) do-$(stage)-$(level)))
.PHONY: $(foreach level,$(LEVELS),check-floorplan-$(level) picture-$(level) layout-picture-$(level) unique-names-$(level))
.PHONY: test-check-floorplan ci-flow FORCE

# Every level from synthesis to its GDS, and the partitions' views
levels: $(foreach level,$(LEVELS),final-$(level)) $(foreach level,$(PARTITIONS),views-$(level))

# Partition views come from the routed database unless VIEWS_SOURCE names an earlier one
VIEWS_SOURCE ?= 6_final
VIEWS_SOURCE_STAGE = $(if $(filter 6_final,$(VIEWS_SOURCE)),final,place)

# Stage stamps
# A stage reruns when the content of its inputs changes, not their dates. Its .hash holds a digest of
# the previous stage's digest, its own input files and the settings given here, and is rewritten
# only when that changes; the stage's .done depends on it. The digest is taken once the previous stage
# has ended, so that it holds the files that the stage then reads.
stamp = build/stamps/$(VARIANT)/$(1)/$(2)
kind = $(if $(filter $(1),$(PARTITIONS)),partition,top)

# A partition's synthesis reads the RTL files that its design file lists (their names and contents are
# stamped, not the rest of the design file), the top every file
design_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
inputs_synth = $(if $(filter $(1),$(PARTITIONS)),$(call design_rtl,$(1)),rtl/*.sv) flow/common.mk flow/$(1)/config.mk constraints/$(1)_func.sdc flow/scripts/synth_*.tcl
inputs_floorplan = flow/scripts/pre_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/$(call kind,$(1))_outline.tcl \
	flow/scripts/$(call kind,$(1))_macros.tcl flow/scripts/pdn_$(call kind,$(1)).tcl
inputs_place = flow/scripts/$(call kind,$(1))_pins.tcl flow/scripts/post_global_place.tcl flow/scripts/check_global_place.tcl \
	flow/scripts/scan_*.tcl flow/scripts/repair_place.tcl flow/scripts/report_place.tcl
partition_cts = flow/scripts/partition_rc.tcl flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/spread_port_buffers.tcl
partition_grt = flow/scripts/pre_global_route.tcl flow/scripts/post_global_route.tcl
top_cts = flow/scripts/top_cts_prepare.tcl flow/scripts/top_cts.tcl flow/scripts/top_clock_report.tcl flow/scripts/top_broadcast.tcl \
	flow/scripts/top_late_leaves.tcl
top_grt = flow/scripts/top_route.tcl flow/scripts/top_route_layers.tcl flow/scripts/top_route_repair.tcl
inputs_cts = $(if $(filter $(1),$(PARTITIONS)),$(partition_cts),$(top_cts)) flow/scripts/clock_report.tcl flow/scripts/stage_summary.tcl
inputs_grt = $(if $(filter $(1),$(PARTITIONS)),$(partition_grt),$(top_grt))
inputs_route = flow/common.mk
# Levels whose ECO stage adds the clock ECO and the hold and shift-mode passes
ECO_SHIFT_LEVELS = kokanee_vpu
inputs_eco = $(if $(filter $(1),$(ECO_SHIFT_LEVELS)),flow/scripts/eco_top.tcl flow/scripts/eco_clock_moves.tcl flow/scripts/eco_port_level.tcl) flow/scripts/eco.tcl flow/scripts/eco_clock_level.tcl flow/scripts/eco_footprint.tcl flow/scripts/eco_swaps_apply.tcl flow/scripts/extract_spef.tcl flow/scripts/eco_timing.tcl constraints/$(1)_*.sdc
inputs_final = flow/scripts/final_timing.tcl $(if $(filter $(1),$(PARTITIONS)),,flow/scripts/top_final_report.tcl \
	$(if $(filter $(1),$(ECO_SHIFT_LEVELS)),flow/scripts/eco_reroute.tcl))
inputs_views = flow/scripts/views.tcl
# Settings given here that the top's ECO stage reads, stamped with its files
settings_eco = $(if $(filter $(1),$(ECO_SHIFT_LEVELS)),$(call eco_script,$(1)) $(ECO_SWAP_HOLD_MARGIN_PS))

# $(1) level, $(2) stage, $(3) stamps of the stages before it
define stage_stamps
$(call stamp,$(1),$(2)).hash: FORCE $(addsuffix .hash,$(3)) | $(addsuffix .done,$(3))
	@mkdir -p $$(@D)
	@{ echo "$(strip $(DONT_USE) $(call settings_$(2),$(1)))"; cat $(addsuffix .hash,$(3)) /dev/null; sha256sum $$(sort $$(wildcard $(call inputs_$(2),$(1)))); } \
		| sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

$(call stamp,$(1),$(2)).done: $(call stamp,$(1),$(2)).hash $(addsuffix .done,$(3))
	$$(MAKE) --no-print-directory -j1 do-$(2)-$(1)
	@touch $$@

$(2)-$(1): $(call stamp,$(1),$(2)).done
endef

$(foreach level,$(LEVELS),$(eval $(call stage_stamps,$(level),floorplan,$(call stamp,$(level),synth))))
$(foreach level,$(LEVELS),$(eval $(call stage_stamps,$(level),place,$(call stamp,$(level),floorplan))))
$(foreach level,$(LEVELS),$(eval $(call stage_stamps,$(level),cts,$(call stamp,$(level),place))))
$(foreach level,$(LEVELS),$(eval $(call stage_stamps,$(level),grt,$(call stamp,$(level),cts))))
$(foreach level,$(LEVELS),$(eval $(call stage_stamps,$(level),route,$(call stamp,$(level),grt))))
$(foreach level,$(LEVELS),$(eval $(call stage_stamps,$(level),eco,$(call stamp,$(level),route))))
$(foreach level,$(LEVELS),$(eval $(call stage_stamps,$(level),final,$(call stamp,$(level),eco))))
$(foreach level,$(PARTITIONS),$(eval $(call stage_stamps,$(level),synth,)))
$(foreach level,$(PARTITIONS),$(eval $(call stage_stamps,$(level),views,$(call stamp,$(level),$(VIEWS_SOURCE_STAGE)))))

# The top is built on the partitions' views
$(eval $(call stage_stamps,kokanee_vpu,synth,$(foreach level,$(PARTITIONS),$(call stamp,$(level),views))))

FORCE:

# Stages, each run whatever the dates of the flow's own files
$(foreach level,$(LEVELS),do-synth-$(level)): do-synth-%:
	$(call orfs,$*) do-yosys-canonicalize do-yosys do-1_synth

$(foreach level,$(LEVELS),do-floorplan-$(level)): do-floorplan-%:
	$(call orfs,$*) do-floorplan

$(foreach level,$(LEVELS),do-place-$(level)): do-place-%:
	$(call orfs,$*) do-place
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_place

$(foreach level,$(LEVELS),do-cts-$(level)): do-cts-%:
	$(call orfs,$*) do-cts

# The top's global route runs in its own script, whose repair passes legalize buffers from over the
# partitions into the strips and channels
$(foreach level,$(LEVELS),do-grt-$(level)): do-grt-%:
	$(if $(filter kokanee_vpu,$*),$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_route.tcl RUN_LOG_NAME_STEM=5_1_grt,$(call orfs,$*) do-5_1_grt)

$(foreach level,$(LEVELS),do-route-$(level)): do-route-%:
	$(call orfs,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed database
# The router's result is extracted and timed, repaired in a session of its own, routed where the repair
# touched it, then extracted and timed again. Timing runs one session a mode and corner, as at sign-off.
# The final stage takes the ECO's database as 5_route.odb.
ECO_MODES = func shift
ECO_CORNERS = WC TC BC

# $(1) level, $(2) database stem, $(3) timing folder
define eco_timing
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_spef.tcl RUN_LOG_NAME_STEM=$(2)_extract \
		EXTRACT_DB=$(CURDIR)/$(call results,$(1))/$(2).odb EXTRACT_SPEF=$(CURDIR)/$(call results,$(1))/$(2).spef
	for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
		$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=$(2)_timing_$${mode}_$$corner \
			ECO_MODE=$$mode ECO_CORNER=$$corner ECO_DB=$(CURDIR)/$(call results,$(1))/$(2).odb \
			ECO_SPEF=$(CURDIR)/$(call results,$(1))/$(2).spef ECO_TIMING_DIR=$(CURDIR)/$(call reports,$(1))/$(3) || exit 1; \
	done; done
	cat $(call reports,$(1))/$(3)/*/summary.txt > $(call reports,$(1))/$(3).txt
endef

reports = build/flow/$(1)/reports/asap7/$(1)/$(VARIANT)

# Sessions of 15 GB and more that run after the top's detailed route take this lock, one at a time: the
# top's ECO session (about 18 GB) and its reroute, and revision B's patch sessions and ECO stages (about
# 16 GB each).
# In clean-d the out-of-memory killer stopped the lane's patch session while the top's ECO session routed
# beside it.
HEAVY_LOCK = build/heavy.lock

# The top's ECO session also moves late registers to other clock leaves (eco_top.tcl), ahead of its
# repair, so that one router pass serves both.
# Registers more than ECO_CLOCK_LATE_PS after the mean clock arrival at any corner, moved to a leaf within
# ECO_CLOCK_REACH_UM that brings them within it, or else joined to the net ahead of the repair buffers on
# their clock (top-signoff-c: three mesh output registers 86.1 ps late; top-signoff-d: 60.4 ps at SS and
# 63.3 ps at FF on that net). The wire rate is about 1.5 times the one measured on that leaf.
# A moved register must come within ECO_CLOCK_GOAL_PS by the estimate, and a leaf takes at most
# ECO_CLOCK_LEAF_JOINS of them: in clean-e 20 joined one leaf, estimated +43.9 ps, and its registers came
# out up to 58.9 ps late once routed, over the limit of 55.6 ps.
ECO_CLOCK_LATE_PS = 45
ECO_CLOCK_GOAL_PS = 35
ECO_CLOCK_LEAF_JOINS = 4
ECO_CLOCK_REACH_UM = 60
ECO_CLOCK_WIRE_PS_PER_UM = 0.1
# A lockup latch further than ECO_CLOCK_LATCH_PS from the mean goes beside a leaf within it, near its D
# driver: the 30 ps port register target less 3 ps for routing and extraction, as for the levelling.
ECO_CLOCK_LATCH_PS = 27
eco_script = $(if $(filter $(1),$(ECO_SHIFT_LEVELS)),eco_top.tcl ECO_CLOCK_LEVEL_PORTS=1 ECO_CLOCK_LATE_PS=$(ECO_CLOCK_LATE_PS) \
	ECO_CLOCK_REACH_UM=$(ECO_CLOCK_REACH_UM) ECO_CLOCK_WIRE_PS_PER_UM=$(ECO_CLOCK_WIRE_PS_PER_UM) \
	ECO_CLOCK_GOAL_PS=$(ECO_CLOCK_GOAL_PS) ECO_CLOCK_LEAF_JOINS=$(ECO_CLOCK_LEAF_JOINS) \
	ECO_CLOCK_LATCH_PS=$(ECO_CLOCK_LATCH_PS),eco.tcl)

# Revision A's partitions level their clock trees by threshold-voltage swaps ahead of the repair, and the
# top its registers at the partitions' ports (eco_clock_level.tcl); revision B keeps revision A's trees.
$(foreach level,$(LEVELS),do-eco-$(level)): do-eco-%:
	$(call eco_timing,$*,5_3_fillcell,eco_before)
	mkdir -p build
	$(if $(or $(filter $*,$(ECO_SHIFT_LEVELS)),$(filter-out base,$(VARIANT))),flock $(HEAVY_LOCK)) $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(call eco_script,$*) RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SOURCE_DB=$(CURDIR)/$(call results,$*)/5_3_fillcell.odb ECO_SOURCE_SPEF=$(CURDIR)/$(call results,$*)/5_3_fillcell.spef \
		ECO_RESULT_DB=$(CURDIR)/$(call results,$*)/5_4_eco.odb ECO_RESULT_DEF=$(CURDIR)/$(call results,$*)/5_4_eco.def \
		$(if $(and $(filter $*,$(PARTITIONS)),$(filter base,$(VARIANT))),ECO_CLOCK_LEVEL=1)
	$(call eco_timing,$*,5_4_eco,eco_after)
	$(if $(filter $*,$(ECO_SHIFT_LEVELS)),$(call eco_swaps,$*),cp $(call results,$*)/5_4_eco.odb $(call results,$*)/5_route.odb)

# Hold by threshold-voltage swaps on the routed result, every wire kept, to ECO_SWAP_HOLD_MARGIN_PS. In
# clean-e the flow's timing read +0.5 ps of FF hold after these passes at a margin of 1 ps, and sign-off
# -4.5 ps on the same scan links (u_dma_control/hold_l2 to l2_low SI pins).
ECO_SWAP_HOLD_MARGIN_PS = 6
# First the functional mode with the scan enables free: the repair above estimated the new cells' and the
# moved clock pins' nets from their placement, and their wires may read otherwise. Then the shift mode,
# whose session does not time functional setup: it times links that the functional mode does not, such
# as a ring_clk flop at the end of a chain into scan_out, timed against vclk (top-route-g: -7.5 ps at FF).
define eco_swaps
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_hold \
		ECO_FOOTPRINT_ONLY=1 ECO_HOLD_MARGIN_PS=$(ECO_SWAP_HOLD_MARGIN_PS) \
		ECO_SOURCE_DB=$(CURDIR)/$(call results,$(1))/5_4_eco.odb ECO_SOURCE_SPEF=$(CURDIR)/$(call results,$(1))/5_4_eco.spef \
		ECO_RESULT_DB=$(CURDIR)/$(call results,$(1))/5_5_eco.odb ECO_RESULT_DEF=$(CURDIR)/$(call results,$(1))/5_5_eco.def
	$(call eco_timing,$(1),5_5_eco,eco_hold)
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_6_eco_shift \
		ECO_FOOTPRINT_ONLY=1 ECO_HOLD_MARGIN_PS=$(ECO_SWAP_HOLD_MARGIN_PS) FUNC_SDC=$(CURDIR)/constraints/$(1)_shift.sdc \
		ECO_SOURCE_DB=$(CURDIR)/$(call results,$(1))/5_5_eco.odb ECO_SOURCE_SPEF=$(CURDIR)/$(call results,$(1))/5_5_eco.spef \
		ECO_RESULT_DB=$(CURDIR)/$(call results,$(1))/5_6_eco.odb ECO_RESULT_DEF=$(CURDIR)/$(call results,$(1))/5_6_eco.def
	$(call eco_timing,$(1),5_6_eco,eco_shift)
	cp $(call results,$(1))/5_6_eco.odb $(call results,$(1))/5_route.odb
endef

$(foreach level,$(ECO_SHIFT_LEVELS),do-eco-swaps-$(level)): do-eco-swaps-%:
	$(call eco_swaps,$*)

# Router markers left by the top's ECO pass
# The top's final stage first routes again the nets that the ECO's router report names, without the
# tree's non-default rules (eco_reroute.tcl), and times the result; a report that names none leaves the
# database as it is.
define eco_reroute
	mkdir -p build
	flock $(HEAVY_LOCK) $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_reroute.tcl RUN_LOG_NAME_STEM=5_7_reroute \
		ECO_DRC_REPORT=$(CURDIR)/$(call reports,$(1))/5_4_eco_drc.rpt \
		ECO_SOURCE_DB=$(CURDIR)/$(call results,$(1))/5_6_eco.odb \
		ECO_RESULT_DB=$(CURDIR)/$(call results,$(1))/5_7_eco.odb ECO_RESULT_DEF=$(CURDIR)/$(call results,$(1))/5_7_eco.def
	$(call eco_timing,$(1),5_7_eco,eco_reroute)
	cp $(call results,$(1))/5_7_eco.odb $(call results,$(1))/5_route.odb
endef

$(foreach level,$(LEVELS),do-final-$(level)): do-final-%:
	$(if $(filter $*,$(ECO_SHIFT_LEVELS)),$(call eco_reroute,$*))
	$(call orfs,$*) do-finish
	$(call orfs,$*) do-gds

# Timing views and abstracts, one corner a session
$(foreach level,$(PARTITIONS),do-views-$(level)): do-views-%:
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
# that match nothing, illegal macros or unconnected supplies, and on through legalization, since
# timing-driven global placement leaves a few new buffers in the keep-outs until then; then the
# floorplan check and its tests
ci-flow:
	$(call orfs,vpu_lane) 3_5_place_dp
	$(MAKE) --no-print-directory check-floorplan-vpu_lane CHECK_STAGE=3_5_place_dp
	$(MAKE) --no-print-directory test-check-floorplan CHECK_STAGE=3_5_place_dp

# Placement pictures for the run records
# Final databases whose clock hooks gave a buffer and its net one name get the net renamed, so that
# their netlists can be read; the hooks now name such nets apart
$(foreach level,$(LEVELS),unique-names-$(level)): unique-names-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/unique_names.tcl RUN_LOG_NAME_STEM=unique_names

# PICTURE_STAGE=6_final draws the routed database's cells
PICTURE_STAGE ?= 3_place
picture_name = $(if $(filter 3_place,$(PICTURE_STAGE)),placed,$(PICTURE_STAGE))
$(foreach level,$(LEVELS),picture-$(level)): picture-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture \
		PICTURE_DB=$(CURDIR)/$(call results,$*)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(CURDIR)/$(call results,$*)/$(PICTURE_STAGE).boxes
	PICTURE_BOXES=$(call results,$*)/$(PICTURE_STAGE).boxes PICTURE=runs/$*_$(picture_name).png klayout -zz -r flow/scripts/picture.py

# Layout pictures of the final GDS
$(foreach level,$(LEVELS),layout-picture-$(level)): layout-picture-%:
	LAYOUT_GDS=$(call results,$*)/6_final.gds LAYOUT_LAYERS=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		LAYOUT_PICTURE=runs/$*_layout.png klayout -zz -r flow/scripts/layout_picture.py

# Sign-off
# Every level from its committed sources to GDS, signoff at each level, our own checks, the hand-off
# views, and revision B's ECOs on revision A's databases with the same steps. Each step hangs on what
# it reads, so that make -j runs a partition's sign-off and revision B's partition ECO beside the top's
# flow. A step's exit status goes to build/signoff/status, so that a failure stops nothing, and the
# target fails at the end if any step failed. SIGNOFF_FLAGS=--release gives the release runs.
SIGNOFF_JOBS ?= 4
# A sign-off run starts only with SIGNOFF_START_GB available: in clean-f nine runs and the hand-off started
# within minutes of each other, and the out-of-memory killer stopped the top's sign-off run (8.8 GB).
SIGNOFF_START_GB ?= 12
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS = build/signoff/status
REVISION_B_CHECKS = VARIANT=revb CHECK_SUFFIX=_b CHECKS_DIR=build/checks/revb
record_status = mkdir -p $(SIGNOFF_STATUS); $(2); code=$$?; echo $$code > $(SIGNOFF_STATUS)/$(1); \
	echo "$(1): exit $$code"

.PHONY: signoff $(foreach level,$(LEVELS),signoff-level-$(level) signoff-level-$(level)_b)
.PHONY: signoff-scan signoff-reset signoff-checks signoff-handoff signoff-scan-b signoff-checks-b signoff-handoff-b

# Revision B's partition patches, and so their sign-off and release runs, wait for the top's detailed
# route: in clean-c the out-of-memory killer stopped the top's detailed route (13 GB) when revision B's four
# partition sign-off and release runs started beside it, and earlier a lane patch session (16 GB) beside
# another. They still end well before the top's final stage, which revision B's top waits for. The
# sessions that route after that, the patches' and the top's ECO and reroute, take HEAVY_LOCK in turn.
revb-vpu_lane: final-vpu_lane route-kokanee_vpu
revb-vpu_vmem: final-vpu_vmem route-kokanee_vpu
revb-kokanee_vpu: final-kokanee_vpu revb-vpu_lane revb-vpu_vmem

signoff-level-vpu_lane: final-vpu_lane views-vpu_lane
signoff-level-vpu_vmem: final-vpu_vmem views-vpu_vmem
signoff-level-kokanee_vpu: final-kokanee_vpu signoff-level-vpu_lane signoff-level-vpu_vmem
signoff-level-vpu_lane_b: revb-vpu_lane
signoff-level-vpu_vmem_b: revb-vpu_vmem
signoff-level-kokanee_vpu_b: revb-kokanee_vpu signoff-level-vpu_lane_b signoff-level-vpu_vmem_b

$(foreach level,$(LEVELS),signoff-level-$(level) signoff-level-$(level)_b): signoff-level-%:
	@scripts/wait_memory.sh $(SIGNOFF_START_GB)
	@$(call record_status,$*,signoff run signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		> build/signoff/$*.log 2>&1); tail -n 1 build/signoff/$*.log

signoff-scan: levels
	@$(call record_status,scan,$(MAKE) --no-print-directory -j1 scan-shift SCAN_STAGE=6_final SCAN_DIR=build/scan/final)

signoff-reset: levels
	@$(call record_status,reset,$(MAKE) --no-print-directory -j1 reset-sim)

signoff-checks: $(foreach level,$(LEVELS),signoff-level-$(level))
	@$(call record_status,flat,$(MAKE) --no-print-directory -j1 flat-timing)
	@$(call record_status,targets,$(MAKE) --no-print-directory -j1 targets)

signoff-handoff: levels
	@$(call record_status,handoff,$(MAKE) --no-print-directory -j1 handoff)

signoff-scan-b: revb
	@$(call record_status,scan_b,$(MAKE) --no-print-directory -j1 scan-shift VARIANT=revb SCAN_STAGE=6_final SCAN_DIR=build/scan/revb)

signoff-checks-b: $(foreach level,$(LEVELS),signoff-level-$(level)_b)
	@$(call record_status,flat_b,$(MAKE) --no-print-directory -j1 flat-timing $(REVISION_B_CHECKS))
	@$(call record_status,targets_b,$(MAKE) --no-print-directory -j1 targets $(REVISION_B_CHECKS))

signoff-handoff-b: revb
	@$(call record_status,handoff_b,$(MAKE) --no-print-directory -j1 handoff VARIANT=revb REVISION=B)

# Release runs: every level of both revisions again with the release bars. Each runs beside its level's
# own sign-off run, on the same databases and with the same prerequisites, since a whole make signoff
# with the top's run and release one after the other would take longer than a working day. A release
# runs every check and fails on any open item; its verdict goes to the status folder like every other
# step.
SIGNOFF_RELEASE ?= 1
release_levels = $(if $(filter 1,$(SIGNOFF_RELEASE)),$(foreach level,$(LEVELS),release-level-$(level) release-level-$(level)_b))
.PHONY: $(foreach level,$(LEVELS),release-level-$(level) release-level-$(level)_b)
release-level-vpu_lane: final-vpu_lane views-vpu_lane
release-level-vpu_vmem: final-vpu_vmem views-vpu_vmem
release-level-kokanee_vpu: final-kokanee_vpu signoff-level-vpu_lane signoff-level-vpu_vmem
release-level-vpu_lane_b: revb-vpu_lane
release-level-vpu_vmem_b: revb-vpu_vmem
release-level-kokanee_vpu_b: revb-kokanee_vpu signoff-level-vpu_lane_b signoff-level-vpu_vmem_b
$(foreach level,$(LEVELS),release-level-$(level) release-level-$(level)_b): release-level-%:
	@mkdir -p build/signoff/release
	@scripts/wait_memory.sh $(SIGNOFF_START_GB)
	@$(call record_status,release_$*,signoff run signoff/$*.toml --out build/signoff/release/$* -j $(SIGNOFF_JOBS) --release \
		> build/signoff/release/$*.log 2>&1); tail -n 1 build/signoff/release/$*.log

signoff: $(foreach level,$(LEVELS),signoff-level-$(level) signoff-level-$(level)_b) signoff-scan signoff-reset \
		signoff-checks signoff-handoff signoff-scan-b signoff-checks-b signoff-handoff-b $(release_levels)
	@status=0; for file in $(SIGNOFF_STATUS)/*; do \
		echo "$$(basename $$file): exit $$(cat $$file)"; [ "$$(cat $$file)" = 0 ] || status=1; \
	done; exit $$status

include tb/bench.mk
include tb/unit/unit.mk
include ci.mk
include scan.mk
include checks.mk
include handoff.mk
include eco/eco1.mk
include eco/eco2.mk
include revb.mk
