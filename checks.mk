# Own checks beside signoff: four-state reset, flat timing and the targets it does not measure

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
CHECK_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog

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
PORT_OFFSET_LIMIT_PS = 30

flat_session = mkdir -p $(FLAT_DIR)/$(1)_$(2) && \
	MODE=$(1) CORNER=$(2) REPORT_DIR=$(FLAT_DIR)/$(1)_$(2) CLOCKS=$(CHECK_CLOCKS) \
	TOP_NETLIST=$(CHECK_VIEWS)/kokanee_vpu/layout/final.v TOP_SPEF=$(CHECK_VIEWS)/kokanee_vpu/parasitics/$(2).spef \
	LANE_NETLIST=$(CHECK_VIEWS)/vpu_lane/layout/final.v LANE_SPEF=$(CHECK_VIEWS)/vpu_lane/parasitics/$(2).spef \
	VMEM_NETLIST=$(CHECK_VIEWS)/vpu_vmem/layout/final.v VMEM_SPEF=$(CHECK_VIEWS)/vpu_vmem/parasitics/$(2).spef \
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
