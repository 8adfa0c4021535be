# Unit tests of the lane's FMA and ALU, the lane, the vector memory and the ring, run from the repository root
# with "make unit"

UNIT_DIR ?= build/unit
UNIT_JOBS ?= 2
UNIT_VERILATOR_FLAGS := --binary --build-jobs $(UNIT_JOBS)

.PHONY: unit unit-fma unit-alu unit-lane unit-vmem unit-ring

unit: unit-fma unit-alu unit-lane unit-vmem unit-ring

$(UNIT_DIR)/fp_vectors: tb/unit/fp_vectors.c
	mkdir -p $(UNIT_DIR)
	gcc -O2 -ffp-contract=off -Wall -o $@ $< -lm

$(UNIT_DIR)/fma.hex $(UNIT_DIR)/alu.hex &: $(UNIT_DIR)/fp_vectors
	$(UNIT_DIR)/fp_vectors $(UNIT_DIR)/fma.hex $(UNIT_DIR)/alu.hex

$(UNIT_DIR)/fma/Vvpu_fma_tb: rtl/vpu_pkg.sv rtl/vpu_alu_adder.sv rtl/vpu_fma.sv tb/unit/vpu_fma_tb.sv
	mkdir -p $(UNIT_DIR)/fma
	verilator $(UNIT_VERILATOR_FLAGS) --Mdir $(UNIT_DIR)/fma --top-module vpu_fma_tb -o Vvpu_fma_tb $^

$(UNIT_DIR)/alu/Vvpu_alu_tb: rtl/vpu_pkg.sv rtl/vpu_alu_adder.sv rtl/vpu_alu.sv tb/unit/vpu_alu_tb.sv
	mkdir -p $(UNIT_DIR)/alu
	verilator $(UNIT_VERILATOR_FLAGS) --Mdir $(UNIT_DIR)/alu --top-module vpu_alu_tb -o Vvpu_alu_tb $^

# The bench prints UNIT PASS or UNIT FAIL; anything but a pass fails the target
unit-fma: $(UNIT_DIR)/fma/Vvpu_fma_tb $(UNIT_DIR)/fma.hex
	$(UNIT_DIR)/fma/Vvpu_fma_tb +vectors=$(UNIT_DIR)/fma.hex > $(UNIT_DIR)/fma.log 2>&1; cat $(UNIT_DIR)/fma.log
	grep -q "^UNIT PASS" $(UNIT_DIR)/fma.log

unit-alu: $(UNIT_DIR)/alu/Vvpu_alu_tb $(UNIT_DIR)/alu.hex
	$(UNIT_DIR)/alu/Vvpu_alu_tb +vectors=$(UNIT_DIR)/alu.hex > $(UNIT_DIR)/alu.log 2>&1; cat $(UNIT_DIR)/alu.log
	grep -q "^UNIT PASS" $(UNIT_DIR)/alu.log

# The lane and vector memory benches run on the RTL with the corrected SRAM models of the top's bench
UNIT_BLOCK_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --build-jobs $(UNIT_JOBS)
UNIT_LANE_RTL = rtl/vpu_pkg.sv rtl/vpu_clock_gate.sv rtl/vpu_scan_enable.sv rtl/vpu_sram_256x32.sv \
	rtl/vpu_alu_adder.sv rtl/vpu_alu.sv rtl/vpu_fma.sv rtl/vpu_lane_issue.sv rtl/vpu_lane_operands.sv \
	rtl/vpu_lane_mem.sv rtl/vpu_lane.sv
UNIT_VMEM_RTL = rtl/vpu_pkg.sv rtl/vpu_clock_gate.sv rtl/vpu_scan_enable.sv rtl/vpu_sram_256x64.sv \
	rtl/vpu_vmem_queue.sv rtl/vpu_vmem_bank.sv rtl/vpu_vmem_dma.sv rtl/vpu_vmem.sv
UNIT_RING_RTL = rtl/vpu_sync.sv rtl/vpu_reset_sync.sv rtl/vpu_clock_gate.sv rtl/vpu_ring_node.sv \
	rtl/vpu_ring_regs.sv
UNIT_LANE_RUNS ?= alu fma hazard conflict completion tocore loadfull random reset stream workload

$(UNIT_DIR)/lane/Vvpu_lane_tb: $(BENCH_DIR)/models/fakeram7_256x32.v $(BENCH_CELLS) $(UNIT_LANE_RTL) tb/unit/vpu_lane_tb.sv
	mkdir -p $(UNIT_DIR)/lane
	verilator $(UNIT_BLOCK_FLAGS) --Mdir $(UNIT_DIR)/lane --top-module vpu_lane_tb -o Vvpu_lane_tb $^ \
		> $(UNIT_DIR)/lane/build.log 2>&1 || { tail -n 40 $(UNIT_DIR)/lane/build.log; exit 1; }

$(UNIT_DIR)/vmem/Vvpu_vmem_tb: $(BENCH_DIR)/models/fakeram_256x64.v $(BENCH_CELLS) $(UNIT_VMEM_RTL) tb/unit/vpu_vmem_tb.sv
	mkdir -p $(UNIT_DIR)/vmem
	verilator $(UNIT_BLOCK_FLAGS) --Mdir $(UNIT_DIR)/vmem --top-module vpu_vmem_tb -o Vvpu_vmem_tb $^ \
		> $(UNIT_DIR)/vmem/build.log 2>&1 || { tail -n 40 $(UNIT_DIR)/vmem/build.log; exit 1; }

$(UNIT_DIR)/ring/Vvpu_ring_tb: $(BENCH_CELLS) $(UNIT_RING_RTL) tb/unit/vpu_ring_tb.sv
	mkdir -p $(UNIT_DIR)/ring
	verilator $(UNIT_BLOCK_FLAGS) --Mdir $(UNIT_DIR)/ring --top-module vpu_ring_tb -o Vvpu_ring_tb $^ \
		> $(UNIT_DIR)/ring/build.log 2>&1 || { tail -n 40 $(UNIT_DIR)/ring/build.log; exit 1; }

# Every lane run goes, and a run passes only on a last line of BENCH PASS with no BENCH FAIL
unit-lane: $(UNIT_DIR)/lane/Vvpu_lane_tb
	@status=0; \
	for run in $(UNIT_LANE_RUNS); do \
		log=$(UNIT_DIR)/lane/$$run.log; \
		$(UNIT_DIR)/lane/Vvpu_lane_tb +verilator+quiet +test=$$run > $$log 2>&1; \
		if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
			echo "lane $$run: pass"; \
		else \
			echo "lane $$run: FAIL, see $$log"; grep -m 5 'BENCH FAIL' $$log; status=1; \
		fi; \
	done; \
	exit $$status

unit-vmem: $(UNIT_DIR)/vmem/Vvpu_vmem_tb
	$(UNIT_DIR)/vmem/Vvpu_vmem_tb +verilator+quiet > $(UNIT_DIR)/vmem/run.log 2>&1; tail -n 8 $(UNIT_DIR)/vmem/run.log
	grep -qx "PASS vpu_vmem_tb" $(UNIT_DIR)/vmem/run.log

# vclk and ring resets swept across a read of ID, at several phases of ring_clk against vclk
unit-ring: $(UNIT_DIR)/ring/Vvpu_ring_tb
	$(UNIT_DIR)/ring/Vvpu_ring_tb +verilator+quiet > $(UNIT_DIR)/ring/run.log 2>&1; tail -n 12 $(UNIT_DIR)/ring/run.log
	grep -v '^- ' $(UNIT_DIR)/ring/run.log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(UNIT_DIR)/ring/run.log
