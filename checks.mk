# Our own sign-off checks beside signoff: a four-state reset run, flat timing across the levels and
# the targets that signoff does not measure. Each check prints a FAIL line and stops make on a miss.

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
CHECK_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist test-reset-sim

# Four-state reset run
# Icarus reads neither the kit's SRAM timing blocks nor a write that ORs into the old word, so the
# models are copied without them. The cell models exist only as RVT, and the L and SL cells are
# renamed copies, which is enough for logic.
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
