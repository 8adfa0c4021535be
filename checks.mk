# Own checks beside signoff: four-state reset, flat timing and the targets it does not measure

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
CHECK_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog

# Limits
UTILIZATION_vpu_lane = 46
UTILIZATION_vpu_vmem = 44
UTILIZATION_TOLERANCE_PCT = 3
SLVT_LIMIT_PCT = 32
CHANNEL_LIMIT_UM = 12
SKEW_LIMIT_PS = 30
PORT_OFFSET_LIMIT_PS = 30
IR_TOTAL_LIMIT_PCT = 2.5

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist test-reset-sim

# Four-state reset run
# Icarus can't parse the kit's SRAM specify blocks, so the SRAM models are copied without them, and
# without the write that ORs into the old word, as for the bench. The kit has cell models only for
# RVT; the L and SL cells are renamed copies, which serve for logic.
RESET_DIR = $(CHECKS_DIR)/reset
RESET_BENCH = tb/reset/kokanee_vpu_reset_tb.sv
RESET_RTL = rtl/vpu_pkg.sv $(filter-out rtl/vpu_pkg.sv,$(wildcard rtl/*.sv))
RESET_SRAMS = $(RESET_DIR)/models/fakeram7_256x32.v $(RESET_DIR)/models/fakeram_256x64.v
RESET_CELL_FILES = AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
RESET_CELLS = $(foreach vt,R L SL,$(foreach file,$(RESET_CELL_FILES),$(RESET_DIR)/models/$(file)_$(vt).v))
RESET_NETLISTS ?= $(foreach level,$(LEVELS),$(call results,$(level))/1_2_yosys.v)
RESET_NETLIST_ARGS ?=
RESET_FLAGS = -g2012 -s kokanee_vpu_reset_tb

# A run passes only with RESET SIM PASS and no FAIL line
reset_netlists_present = for netlist in $(1); do \
	test -f $$netlist || { echo "RESET SIM FAIL: $$netlist is missing"; exit 1; }; \
done
reset_verdict = grep -q '^RESET SIM PASS$$' $(1) && ! grep -q 'RESET SIM FAIL' $(1) \
	|| { grep 'RESET SIM' $(1); echo "RESET SIM FAIL: see $(1)"; exit 1; }

$(RESET_DIR)/models/fakeram%.v: $(CHECK_VERILOG)/fakeram%.v
	mkdir -p $(@D)
	grep -q '(wd_in) | (mem\[addr_in\])' $<
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' $< > $@

$(RESET_DIR)/models/%_R.v: $(CHECK_VERILOG)/stdcell/asap7sc7p5t_%.v
	mkdir -p $(@D)
	cp $< $@

$(RESET_DIR)/models/%_L.v: $(CHECK_VERILOG)/stdcell/asap7sc7p5t_%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(RESET_DIR)/models/%_SL.v: $(CHECK_VERILOG)/stdcell/asap7sc7p5t_%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

$(RESET_DIR)/rtl.vvp: $(RESET_BENCH) $(RESET_RTL) tb/models/ICGx1_ASAP7_75t_R.sv $(RESET_SRAMS)
	iverilog $(RESET_FLAGS) -o $@ $^ > $(RESET_DIR)/rtl_build.log 2>&1 \
		|| { tail -n 20 $(RESET_DIR)/rtl_build.log; echo "RESET SIM FAIL: the RTL does not build"; exit 1; }

reset-sim-rtl: $(RESET_DIR)/rtl.vvp
	vvp -n $< > $(RESET_DIR)/rtl.log 2>&1; $(call reset_verdict,$(RESET_DIR)/rtl.log)
	@echo "reset-sim-rtl: $$(grep -c 'RESET SIM NOTE' $(RESET_DIR)/rtl.log) notes, pass"

# The synthesized netlists of the three levels, with the kit's own clock gate. Final netlists with
# stitched chains need RESET_NETLIST_ARGS=+chains_stitched.
reset-sim-netlist: $(RESET_BENCH) $(RESET_SRAMS) $(RESET_CELLS)
	@$(call reset_netlists_present,$(RESET_NETLISTS))
	iverilog $(RESET_FLAGS) -o $(RESET_DIR)/netlist.vvp $(RESET_BENCH) $(RESET_NETLISTS) $(RESET_SRAMS) $(RESET_CELLS) \
		> $(RESET_DIR)/netlist_build.log 2>&1 \
		|| { tail -n 20 $(RESET_DIR)/netlist_build.log; echo "RESET SIM FAIL: the netlists do not build"; exit 1; }
	vvp -n $(RESET_DIR)/netlist.vvp $(RESET_NETLIST_ARGS) > $(RESET_DIR)/netlist.log 2>&1; $(call reset_verdict,$(RESET_DIR)/netlist.log)
	@echo "reset-sim-netlist: pass on $(RESET_NETLISTS)"

reset-sim: reset-sim-rtl reset-sim-netlist

# An unknown core0_in_valid must leave core0_in_ready unknown and fail the run, and a missing
# netlist must fail before anything is built.
test-reset-sim: $(RESET_DIR)/rtl.vvp
	vvp -n $< +x_input=core0_in_valid > $(RESET_DIR)/test_x_input.log 2>&1
	grep -q 'RESET SIM FAIL: core0_in_ready is unknown' $(RESET_DIR)/test_x_input.log
	! ( $(call reset_verdict,$(RESET_DIR)/test_x_input.log) ) > /dev/null
	! ( $(call reset_netlists_present,$(RESET_DIR)/no_such_netlist.v) ) > $(RESET_DIR)/test_missing.log
	grep -q 'RESET SIM FAIL: .*no_such_netlist.v is missing' $(RESET_DIR)/test_missing.log
	@echo "test-reset-sim: the unknown input and the missing netlist were caught"

.PHONY: flat-timing test-flat-timing placed-views

# Views of each level
# A level's folder holds layout/final.v, layout/final.odb and parasitics/CORNER.spef, as a sign-off
# run leaves them. make placed-views writes such folders from the placed databases, with estimated
# parasitics, so that the checks can run before routing with ideal clocks:
#   make placed-views flat-timing targets CHECK_VIEWS=build/checks/placed CHECK_CLOCKS=ideal
CHECK_VIEWS ?= build/signoff
CHECK_SUFFIX ?=
CHECK_CLOCKS ?= propagated
CHECK_CORNERS ?= SS FF
PLACED_STAGE ?= 3_place
SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# The Liberty files of a corner as the flow reads them (SS from WC, FF from BC), with the SRAMs' typical views
corner_libs = $(shell $(call orfs,vpu_lane) print-$(if $(filter FF,$(1)),BC,WC)_NLDM_LIB_FILES \
	| sed -n 's/^[A-Z]*_NLDM_LIB_FILES: //p') $(SRAM_LIBS)

placed-views:
	@for level in $(LEVELS); do \
		LIB_FILES="$(call corner_libs,SS)" PLACED_DB=$(call results,$$level)/$(PLACED_STAGE).odb \
		VIEWS_DIR=$(CHECKS_DIR)/placed/$$level CORNERS="$(CHECK_CORNERS)" \
		openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/placed_views.tcl \
			> $(CHECKS_DIR)/placed_$$level.log 2>&1 \
		&& grep '^PLACED VIEWS' $(CHECKS_DIR)/placed_$$level.log \
		|| { tail -n 5 $(CHECKS_DIR)/placed_$$level.log; echo "PLACED VIEWS FAIL: $$level"; exit 1; }; \
	done

# Flat timing
# One sta session for each mode and corner, each with its own log and path reports. The arguments
# are the mode, the corner, the log and any inputs given in place of the usual ones.
FLAT_DIR = $(CHECKS_DIR)/flat
FLAT_MODES ?= func shift

flat_session = mkdir -p $(FLAT_DIR)/$(1)_$(2) && \
	MODE=$(1) CORNER=$(2) REPORT_DIR=$(FLAT_DIR)/$(1)_$(2) CLOCKS=$(CHECK_CLOCKS) \
	TOP_NETLIST=$(CHECK_VIEWS)/kokanee_vpu$(CHECK_SUFFIX)/layout/final.v TOP_SPEF=$(CHECK_VIEWS)/kokanee_vpu$(CHECK_SUFFIX)/parasitics/$(2).spef \
	LANE_NETLIST=$(CHECK_VIEWS)/vpu_lane$(CHECK_SUFFIX)/layout/final.v LANE_SPEF=$(CHECK_VIEWS)/vpu_lane$(CHECK_SUFFIX)/parasitics/$(2).spef \
	VMEM_NETLIST=$(CHECK_VIEWS)/vpu_vmem$(CHECK_SUFFIX)/layout/final.v VMEM_SPEF=$(CHECK_VIEWS)/vpu_vmem$(CHECK_SUFFIX)/parasitics/$(2).spef \
	SDC=constraints/kokanee_vpu_$(1).sdc LIB_FILES="$(call corner_libs,$(2))" PORT_OFFSET_LIMIT=$(PORT_OFFSET_LIMIT_PS) $(4) \
	sta -no_init -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(3) 2>&1

# Every session runs, and any miss fails the target
flat_run = log=$(FLAT_DIR)/$(1)_$(2).log; \
	$(call flat_session,$(1),$(2),$$log) || status=1; \
	grep -E '^FLAT (TARGET|SLACK|FAIL)' $$log; \
	grep -q '^FLAT TIMING PASS' $$log || { echo "FLAT TIMING FAIL $(1) $(2): see $$log"; status=1; };

flat-timing:
	@mkdir -p $(FLAT_DIR); status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_run,$(mode),$(corner)))) \
	exit $$status

# A missing partition parasitics file must stop the run, and a clock twice as fast must miss setup.
test-flat-timing:
	mkdir -p $(FLAT_DIR)/test
	! ( $(call flat_session,func,SS,$(FLAT_DIR)/test/missing_spef.log,LANE_SPEF=$(FLAT_DIR)/test/no_such.spef) )
	grep -q 'FLAT FAIL .*no_such.spef is missing' $(FLAT_DIR)/test/missing_spef.log
	sed 's/^set period 1111$$/set period 555/' constraints/kokanee_vpu_func.sdc > $(FLAT_DIR)/test/fast_clock.sdc
	grep -q '^set period 555$$' $(FLAT_DIR)/test/fast_clock.sdc
	! ( $(call flat_session,func,SS,$(FLAT_DIR)/test/fast_clock.log,SDC=$(FLAT_DIR)/test/fast_clock.sdc REPORT_DIR=$(FLAT_DIR)/test) )
	grep -q '^FLAT TARGET setup_func_SS_ps .* FAIL$$' $(FLAT_DIR)/test/fast_clock.log
	@echo "test-flat-timing: the missing parasitics and the fast clock were caught"

.PHONY: targets targets-levels ir-total test-targets

# Targets that signoff does not measure
# Utilization is judged on the partitions and channels at the top. Clock skew and the offsets of the
# port registers are judged at every level and corner.
TARGETS_DIR = $(CHECKS_DIR)/targets
CHECK_REPORTS ?= build/signoff

# The top reads the partitions' timing views of the corner
level_libs = $(call corner_libs,$(2)) $(if $(filter kokanee_vpu,$(1)),$(foreach partition,$(PARTITIONS),\
	$(call results,$(partition))/views/$(partition)_$(if $(filter FF,$(2)),BC,WC).lib))

# The arguments are the level, the corner, the groups of targets, the log and any inputs given in
# place of the usual ones.
targets_session = mkdir -p $(TARGETS_DIR) && \
	DB=$(CHECK_VIEWS)/$(1)$(CHECK_SUFFIX)/layout/final.odb SPEF=$(CHECK_VIEWS)/$(1)$(CHECK_SUFFIX)/parasitics/$(2).spef \
	SDC=constraints/$(1)_func.sdc CORNER=$(2) CLOCKS=$(CHECK_CLOCKS) TARGET_GROUPS="$(3)" REPORT_DIR=$(TARGETS_DIR) \
	LIB_FILES="$(call level_libs,$(1),$(2))" $(if $(UTILIZATION_$(1)),UTILIZATION_TARGET=$(UTILIZATION_$(1))) \
	UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE_PCT) SLVT_LIMIT=$(SLVT_LIMIT_PCT) CHANNEL_LIMIT=$(CHANNEL_LIMIT_UM) \
	PARTITION_COUNT=5 SKEW_LIMIT=$(SKEW_LIMIT_PS) PORT_OFFSET_LIMIT=$(PORT_OFFSET_LIMIT_PS) $(5) \
	openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/targets.tcl > $(4) 2>&1

# Layout is read with the first corner, clocks with every corner
targets_run = log=$(TARGETS_DIR)/$(1)_$(2).log; \
	$(call targets_session,$(1),$(2),$(if $(filter $(firstword $(CHECK_CORNERS)),$(2)),layout clocks,clocks),$$log) \
		|| status=1; \
	grep -E '^TARGET' $$log; \
	grep -q '^TARGETS PASS' $$log || { echo "TARGETS FAIL $(1) $(2): see $$log"; status=1; };

targets_levels = ( mkdir -p $(TARGETS_DIR); status=0; \
	$(foreach level,$(LEVELS),$(foreach corner,$(CHECK_CORNERS),$(call targets_run,$(level),$(corner)))) \
	exit $$status )

# IR drop along each supply path, the top's and the worst partition's added, from the reports in a folder
ir_total = TOP=kokanee_vpu TOP_REPORT=$(1)/kokanee_vpu$(CHECK_SUFFIX)/report.json \
	PARTITION_REPORTS="$(foreach partition,$(PARTITIONS),$(partition) $(1)/$(partition)$(CHECK_SUFFIX)/report.json)" \
	IR_LIMIT=$(IR_TOTAL_LIMIT_PCT) tclsh scripts/ir_total.tcl

targets-levels:
	@$(targets_levels)

ir-total:
	@$(call ir_total,$(CHECK_REPORTS))

# Both steps run, and either miss fails the target
targets:
	@status=0; $(targets_levels) || status=1; $(call ir_total,$(CHECK_REPORTS)) || status=1; exit $$status

# A top whose vector memory is moved 10 um east must miss the channel width, a lane without
# parasitics must stop, and reports with an unreadable drop or a drop over the share must fail
# the IR total.
test-targets:
	mkdir -p $(TARGETS_DIR)/test
	printf '%s\n' 'read_db $(CHECK_VIEWS)/kokanee_vpu$(CHECK_SUFFIX)/layout/final.odb' \
		'set block [ord::get_db_block]' \
		'set memory [$$block findInst u_vmem]' \
		'$$memory setPlacementStatus PLACED' \
		'$$memory setLocation [expr {[[$$memory getBBox] xMin] + 10 * [$$block getDbUnitsPerMicron]}] [[$$memory getBBox] yMin]' \
		'write_db $(TARGETS_DIR)/test/wide_channel.odb' 'exit' \
		| openroad -no_init -no_splash > $(TARGETS_DIR)/test/wide_channel_edit.log 2>&1
	test -f $(TARGETS_DIR)/test/wide_channel.odb
	! ( $(call targets_session,kokanee_vpu,SS,layout,$(TARGETS_DIR)/test/wide_channel.log,DB=$(TARGETS_DIR)/test/wide_channel.odb) )
	grep -q '^TARGET kokanee_vpu .*channel_width_um .* FAIL$$' $(TARGETS_DIR)/test/wide_channel.log
	! ( $(call targets_session,vpu_lane,SS,clocks,$(TARGETS_DIR)/test/missing_spef.log,SPEF=$(TARGETS_DIR)/test/no_such.spef) )
	grep -q 'TARGET FAIL .*no_such.spef is missing' $(TARGETS_DIR)/test/missing_spef.log
	for level in $(LEVELS); do \
		mkdir -p $(TARGETS_DIR)/test/$$level; \
		printf '{"top": "%s", "figures": {"ir_drop_pct": {"value": 1.3}}, "checks": {"ir": {"items": [%s, %s]}}}\n' $$level \
			'{"name": "drop/VDD", "text": "1.3 % (at most 1.5), 9.1 mV at x (1, 2)"}' \
			"{\"name\": \"drop/VSS\", \"text\": \"$$([ $$level = vpu_vmem ] && echo n/a || echo 0.9) % (at most 1.5)\"}" \
			> $(TARGETS_DIR)/test/$$level/report.json; \
	done
	! ( $(call ir_total,$(TARGETS_DIR)/test) ) > $(TARGETS_DIR)/test/ir_total.log 2>&1
	grep -q "^TARGET FAIL .*vpu_vmem/report.json: the item drop/VSS can't be read" $(TARGETS_DIR)/test/ir_total.log
	grep -q '^TARGET chip .*ir_total_VDD_pct .*2.600 .* FAIL$$' $(TARGETS_DIR)/test/ir_total.log
	@echo "test-targets: the wide channel, the missing parasitics and both bad IR reports were caught"

# Clock arrival at the top's own registers at SS, TT and FF, from a sign-off folder, for the integration
# notes (doc/integration.rst, section Clocks)
ARRIVAL_CORNERS = SS TT FF
flow_corner = $(if $(filter FF,$(1)),BC,$(if $(filter TT,$(1)),TC,WC))
arrival_libs = $(shell $(call orfs,vpu_lane) print-$(call flow_corner,$(1))_NLDM_LIB_FILES \
	| sed -n 's/^[A-Z]*_NLDM_LIB_FILES: //p') $(SRAM_LIBS) \
	$(foreach partition,$(PARTITIONS),$(call results,$(partition))/views/$(partition)_$(call flow_corner,$(1)).lib)

.PHONY: clock-arrivals
clock-arrivals:
	@mkdir -p $(CHECKS_DIR); status=0; \
	$(foreach corner,$(ARRIVAL_CORNERS),log=$(CHECKS_DIR)/arrivals_$(corner).log; \
		DB=$(CHECK_VIEWS)/kokanee_vpu$(CHECK_SUFFIX)/layout/final.odb \
		SPEF=$(CHECK_VIEWS)/kokanee_vpu$(CHECK_SUFFIX)/parasitics/$(corner).spef \
		SDC=constraints/kokanee_vpu_func.sdc CORNER=$(corner) LIB_FILES="$(call arrival_libs,$(corner))" \
		openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_arrivals.tcl > $$log 2>&1; \
		grep '^ARRIVALS' $$log; grep -q '^ARRIVALS DONE' $$log || status=1;) \
	exit $$status

# A missing parasitics file must stop the arrivals
.PHONY: test-clock-arrivals
test-clock-arrivals:
	mkdir -p $(CHECKS_DIR)
	! DB=$(CHECK_VIEWS)/kokanee_vpu$(CHECK_SUFFIX)/layout/final.odb SPEF=$(CHECKS_DIR)/no_such.spef \
		SDC=constraints/kokanee_vpu_func.sdc CORNER=SS LIB_FILES="$(call arrival_libs,SS)" \
		openroad -no_init -no_splash -exit scripts/clock_arrivals.tcl > $(CHECKS_DIR)/arrivals_missing.log 2>&1
	grep -q 'ARRIVALS FAIL: .*no_such.spef is missing' $(CHECKS_DIR)/arrivals_missing.log
	@echo "test-clock-arrivals: the missing parasitics were caught"
