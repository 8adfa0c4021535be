# Scan shift simulation through every chain of the stitched netlists, run from the repository root

SCAN_DIR ?= build/scan
SCAN_STAGE ?= 3_place
SCAN_JOBS ?= 3
SCAN_LIBERTY = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*))
SCAN_MODELS = $(SCAN_DIR)/cells.v tb/models/ICGx1_ASAP7_75t_R.sv $(SCAN_DIR)/ICGx1_ASAP7_75t_L.sv $(SCAN_DIR)/ICGx1_ASAP7_75t_SL.sv \
	$(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
SCAN_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --build-jobs $(SCAN_JOBS) --output-split 20000

# The partitions see scan_en one edge after their pin, the top's flops two after its pin
scan_netlists_vpu_lane = vpu_lane
scan_netlists_vpu_vmem = vpu_vmem
scan_netlists_kokanee_vpu = kokanee_vpu vpu_lane vpu_vmem
scan_options_vpu_lane = -DSCAN_DUT=vpu_lane -GLEAD=1
scan_options_vpu_vmem = -DSCAN_DUT=vpu_vmem -GLEAD=1
scan_options_kokanee_vpu = -DSCAN_TOP -GLEAD=2

.PHONY: scan-shift test-scan-shift $(foreach level,$(LEVELS),scan-shift-$(level))

# Cell models from Liberty, which gives the clock gate no function, so the bench's model serves
$(SCAN_DIR)/cells.v: $(SCAN_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# The clock levelling swaps clock gates to other threshold voltages, whose models are renamed copies
$(SCAN_DIR)/ICGx1_ASAP7_75t_%.sv: tb/models/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(@D)
	sed 's/ICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_$*/' $< > $@

# Netlists of the stitched databases
define scan_netlist_rule
$(SCAN_DIR)/netlists/$(1).v: $(call results,$(1))/$(SCAN_STAGE).odb scripts/scan_netlist.tcl
	mkdir -p $$(@D)
	SCAN_DB=$$< SCAN_NETLIST=$$@ openroad -no_init -exit scripts/scan_netlist.tcl > $$(@:.v=.log) 2>&1 \
		|| { tail -n 20 $$(@:.v=.log); exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call scan_netlist_rule,$(level))))

# $(1) level, $(2) netlist folder. The scan flops of the netlists, each counted once for every
# instance of its module, bound the chain length and must all be found in the chains.
define scan_shift
mkdir -p $(2)/obj_$(1); \
verilator $(SCAN_VERILATOR_FLAGS) $(scan_options_$(1)) --top-module scan_shift_tb --Mdir $(2)/obj_$(1) \
	-o scan_shift_tb $(SCAN_MODELS) $(foreach netlist,$(scan_netlists_$(1)),$(2)/$(netlist).v) \
	tb/scan/scan_shift_tb.sv > $(2)/build_$(1).log 2>&1 || { tail -n 40 $(2)/build_$(1).log; exit 1; }; \
flops=$$(grep -c '^ *SDFH' $(2)/$(1).v); \
for part in $(filter-out $(1),$(scan_netlists_$(1))); do \
	flops=$$((flops + $$(grep -c "^ *$$part " $(2)/$(1).v) * $$(grep -c '^ *SDFH' $(2)/$$part.v))); \
done; \
$(2)/obj_$(1)/scan_shift_tb +max_length=$$((flops + 16)) +scan_flops=$$flops > $(2)/$(1).log 2>&1; \
status=$$?; grep '^SCAN' $(2)/$(1).log; \
[ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(2)/$(1).log
endef

define scan_shift_rule
scan-shift-$(1): $(SCAN_DIR)/cells.v $(SCAN_DIR)/ICGx1_ASAP7_75t_L.sv $(SCAN_DIR)/ICGx1_ASAP7_75t_SL.sv $(foreach netlist,$(scan_netlists_$(1)),$(SCAN_DIR)/netlists/$(netlist).v)
	$$(call scan_shift,$(1),$(SCAN_DIR)/netlists)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_rule,$(level))))

scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))

# The simulation must fail on a lane whose chain 3 is cut at its hundredth flop
test-scan-shift: $(SCAN_DIR)/cells.v $(SCAN_DIR)/ICGx1_ASAP7_75t_L.sv $(SCAN_DIR)/ICGx1_ASAP7_75t_SL.sv
	mkdir -p $(SCAN_DIR)/broken
	SCAN_DB=$(call results,vpu_lane)/$(SCAN_STAGE).odb SCAN_BROKEN_DB=$(SCAN_DIR)/broken/vpu_lane.odb SCAN_BREAK_CHAIN=3 \
		openroad -no_init -exit scripts/scan_break.tcl > $(SCAN_DIR)/broken/break.log 2>&1 || { tail -n 20 $(SCAN_DIR)/broken/break.log; exit 1; }
	SCAN_DB=$(SCAN_DIR)/broken/vpu_lane.odb SCAN_NETLIST=$(SCAN_DIR)/broken/vpu_lane.v \
		openroad -no_init -exit scripts/scan_netlist.tcl > $(SCAN_DIR)/broken/netlist.log 2>&1
	! { $(call scan_shift,vpu_lane,$(SCAN_DIR)/broken); }
	grep -q '^SCAN FAIL: chain 3 is broken' $(SCAN_DIR)/broken/vpu_lane.log
	@echo "test-scan-shift: the cut chain was caught"
