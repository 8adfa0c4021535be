# Revision B: ECO 1 in the lane and ECO 2 in the vector memory, each a stage on revision A's routed
# database, and the top with the changed partitions' views and GDS

REVB_DIR = build/revb
REVB_SOURCE = $(REVB_DIR)/src
REVB_VARIANT = revb
ECO_PATCHES ?= $(sort $(wildcard eco/eco1_*.patch eco/eco2_*.patch))
ECO_RUNS ?= $(ECO1_RUNS) $(ECO2_RUNS)

# Each partition's bench adds its own ECO's runs, the top's both
eco_runs_vpu_lane = $(ECO1_RUNS)
eco_runs_vpu_vmem = $(ECO2_RUNS)
eco_runs_kokanee_vpu = $(ECO_RUNS)

eco_synth_variant_vpu_lane = eco1
eco_synth_variant_vpu_vmem = eco2

# The vector memory's patch is routed without the tree's non-default rules: a fresh router session held
# its clock roots to them against the rails and stood at 675 markers after routing every net again; without
# them the patch routes to 0 markers incrementally (revb-b). The lane's patch routes with them.
eco_clear_ndr_vpu_lane = 0
eco_clear_ndr_vpu_vmem = 1

eco_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/flow/$(1) \
	FLOW_VARIANT=$(2) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'
revision_a = $(CURDIR)/build/flow/$(1)/results/asap7/$(1)/base
revision_b = $(CURDIR)/build/flow/$(1)/results/asap7/$(1)/$(REVB_VARIANT)
eco_synth = $(CURDIR)/build/flow/$(1)/results/asap7/$(1)/$(eco_synth_variant_$(1))

.PHONY: revb revb-source revb-designs signoff-revb $(foreach level,$(LEVELS),revb-$(level))
.PHONY: $(foreach step,synth patch final,$(foreach level,$(PARTITIONS),revb-$(step)-$(level)))

revb: revb-vpu_lane revb-vpu_vmem revb-kokanee_vpu

# Sources
# A copy of rtl/, tb/, model/ and tests/ with both patches, whose model writes the cases again
revb-source:
	rm -rf $(REVB_SOURCE)
	mkdir -p $(REVB_SOURCE)
	cp -r rtl tb model tests $(REVB_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(REVB_SOURCE) < $$patch || exit 1; done
	cd $(REVB_SOURCE) && python3 model/gen_cases.py > gen_cases.log

# Design files of revision B, written by scripts/revb_design.py from revision A's
revb-designs: revb-source
	mkdir -p $(REVB_DIR)/designs
	$(foreach level,$(LEVELS),python3 scripts/revb_design.py designs/$(level).json $(REVB_SOURCE) \
		$(REVB_DIR)/designs/$(level).json $(eco_runs_$(level)) || exit 1;)

# Partition ECO
# Revision B's RTL is synthesized with revision A's settings, the changed registers' cones are copied or
# rewired into A's routed database, placed and routed incrementally, and the result goes through the
# timing ECO and the final stage as variant revb. The steps have targets of their own, and each runs
# whatever the state of the others.
$(foreach level,$(PARTITIONS),revb-$(level)): revb-%: revb-designs
	$(MAKE) --no-print-directory -j1 revb-synth-$*
	$(MAKE) --no-print-directory -j1 revb-patch-$*
	$(MAKE) --no-print-directory -j1 revb-final-$*

$(foreach level,$(PARTITIONS),revb-synth-$(level)): revb-synth-%:
	$(call eco_orfs,$*,$(eco_synth_variant_$*)) \
		VERILOG_FILES="$$(ls $(CURDIR)/$(REVB_SOURCE)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
		do-yosys-canonicalize do-yosys do-1_synth

# The two partitions' patch sessions (about 16 GB each) take the heavy sessions' lock (Makefile), so
# that one runs at a time, and not beside the top's ECO or reroute.
$(foreach level,$(PARTITIONS),revb-patch-$(level)): revb-patch-%:
	rm -rf $(call revision_b,$*)
	mkdir -p $(call revision_b,$*)
	$(call eco_orfs,$*,$(REVB_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_cones.py RUN_LOG_NAME_STEM=5_2_eco_cones \
		ECO_BASE_DB=$(call revision_a,$*)/6_final.odb ECO_NETLIST_DB=$(call eco_synth,$*)/1_synth.odb \
		ECO_PREFIX=$(eco_synth_variant_$*) ECO_REPORT=$(call revision_b,$*)/eco_cones.txt \
		ECO_EDITS=$(call revision_b,$*)/eco_edits.tcl
	mkdir -p build
	flock $(HEAVY_LOCK) $(call eco_orfs,$*,$(REVB_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply \
		ECO_BASE_DB=$(call revision_a,$*)/6_final.odb ECO_EDITS=$(call revision_b,$*)/eco_edits.tcl \
		ECO_RESULT_DB=$(call revision_b,$*)/5_3_fillcell.odb ECO_CLEAR_NDR=$(eco_clear_ndr_$*)
	cp $(call revision_a,$*)/5_route.sdc $(call revision_b,$*)/5_route.sdc

# The timing ECO stage repairs the patched database as it does revision A's; REVB_TIMING_ECO=0 leaves
# it out and takes the patched database as it is.
REVB_TIMING_ECO ?= 1

$(foreach level,$(PARTITIONS),revb-final-$(level)): revb-final-%:
	if [ "$(REVB_TIMING_ECO)" = 1 ]; then \
		$(MAKE) --no-print-directory -j1 do-eco-$* VARIANT=$(REVB_VARIANT); \
	else \
		cp $(call revision_b,$*)/5_3_fillcell.odb $(call revision_b,$*)/5_route.odb; \
	fi
	$(MAKE) --no-print-directory -j1 do-final-$* VARIANT=$(REVB_VARIANT)
	$(MAKE) --no-print-directory -j1 do-views-$* VARIANT=$(REVB_VARIANT)

# The top keeps revision A's netlist, placement and routing; its GDS is merged again with the
# partitions' revision B
# A partition whose revision B abstract differs from revision A's would need the top built again, so the
# copy stops there.
revb-kokanee_vpu: revb-designs
	for level in $(PARTITIONS); do \
		cmp $(call revision_a,$$level)/views/$$level.lef $(call revision_b,$$level)/views/$$level.lef || \
			{ echo "revb-kokanee_vpu: $$level's revision B abstract differs from revision A's"; exit 1; }; \
	done
	rm -rf $(call revision_b,kokanee_vpu)
	mkdir -p $(call revision_b,kokanee_vpu) $(CURDIR)/build/flow/kokanee_vpu/logs/asap7/kokanee_vpu/$(REVB_VARIANT)
	cd $(call revision_a,kokanee_vpu) && cp 1_2_yosys.v 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef \
		$(call revision_b,kokanee_vpu)/
	$(call eco_orfs,kokanee_vpu,$(REVB_VARIANT)) do-gds

# Sign-off of revision B, partitions first
signoff-revb:
	@status=0; \
	for level in $(LEVELS); do \
		signoff run signoff/$${level}_b.toml --out build/signoff/$${level}_b -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	exit $$status
