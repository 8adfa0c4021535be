# ECO 2, the vector memory's credit reserve and credit-stall bit (revision B)
# Revision B's sources are a copy of rtl/, tb/, model/ and tests/ with the patch applied. Its model
# writes the cases again, so the bench runs on the cases of revision B.

ECO2_DIR ?= build/eco2
ECO2_PATCH = eco/eco2_vmem_credit_reserve.patch
ECO2_RUNS = credit
ECO2_BENCH_RUNS ?= $(BENCH_RUNS) $(ECO2_RUNS)
ECO2_VARIANT ?= eco2

eco2_bench = $(MAKE) --no-print-directory -C $(1) -f tb/bench.mk -f tb/unit/unit.mk FLOW_HOME=$(FLOW_HOME) \
	BENCH_DIR=build/bench BENCH_CASES=tests/cases UNIT_DIR=build/unit BENCH_JOBS=$(BENCH_JOBS) UNIT_JOBS=$(UNIT_JOBS)

.PHONY: eco2-rtl eco2-cases eco2-bench eco2-unit eco2-test-a eco2-synth eco2

eco2: eco2-bench eco2-unit eco2-test-a

eco2-rtl:
	rm -rf $(ECO2_DIR)/b
	mkdir -p $(ECO2_DIR)/b
	cp -r rtl tb model tests $(ECO2_DIR)/b/
	patch -p1 -s -d $(ECO2_DIR)/b < $(ECO2_PATCH)

eco2-cases: eco2-rtl
	cd $(ECO2_DIR)/b && python3 model/gen_cases.py > gen_cases.log
	cd $(ECO2_DIR)/b/model && python3 -m unittest -q test_model

# The ten runs of the bench and the change's own, and the vector memory's unit bench
eco2-bench: eco2-cases
	$(call eco2_bench,$(ECO2_DIR)/b) bench BENCH_RUNS='$(ECO2_BENCH_RUNS)'

eco2-unit: eco2-rtl
	$(call eco2_bench,$(ECO2_DIR)/b) unit-vmem

# Revision B's tests on revision A's RTL must fail, each on its own message: the drain rule in both
# benches, the bit that never reads 1 over the ring, and the bit and its clear at the unit's pins. The
# credit run's two cases run here one at a time, since the bench stops at the first failing case.
ECO2_A = $(ECO2_DIR)/a

eco2-test-a: eco2-cases
	rm -rf $(ECO2_A)
	mkdir -p $(ECO2_A)
	cp -r rtl $(ECO2_DIR)/b/tb $(ECO2_DIR)/b/model $(ECO2_DIR)/b/tests $(ECO2_A)/
	! $(call eco2_bench,$(ECO2_A)) bench BENCH_RUNS='creditreserve'
	! $(call eco2_bench,$(ECO2_A)) bench BENCH_RUNS='creditstatus'
	grep -q "BENCH FAIL L2 .*drain write with [01] credits remaining while a fill waits" $(ECO2_A)/build/bench/creditreserve.log
	grep -q "BENCH FAIL ring .*read of 001 gives 0000, expected 0100 under mask" $(ECO2_A)/build/bench/creditstatus.log
	grep -q "BENCH FAIL ring .*read of 001 gives 0100, expected 0000 under mask" $(ECO2_A)/build/bench/creditstatus.log
	$(call eco2_bench,$(ECO2_A)) build/unit/vmem/Vvpu_vmem_tb
	$(ECO2_A)/build/unit/vmem/Vvpu_vmem_tb +verilator+quiet +credit > $(ECO2_A)/build/unit/vmem/credit.log 2>&1
	grep -q "drain write with [01] credits remaining while a fill waits" $(ECO2_A)/build/unit/vmem/credit.log
	grep -q "credit-stall bit not set after a drain beside a waiting fill" $(ECO2_A)/build/unit/vmem/credit.log
	grep -q "credit-stall bit not cleared in the second cycle after the clear rose" $(ECO2_A)/build/unit/vmem/credit.log
	grep -q "credit-stall bit set with the clear at 1 and no drain held" $(ECO2_A)/build/unit/vmem/credit.log
	grep -qx "FAIL vpu_vmem_tb: [0-9]* errors" $(ECO2_A)/build/unit/vmem/credit.log
	@echo "eco2-test-a: revision A fails the drain rule and the credit-stall bit in both benches"

# Synthesis of revision B's vector memory by the flow, and its cell and flop counts beside revision A's
eco2-synth: eco2-rtl
	$(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/vpu_vmem/config.mk \
		WORK_HOME=$(CURDIR)/build/flow/vpu_vmem FLOW_VARIANT=$(ECO2_VARIANT) NUM_CORES=$(NUM_CORES) \
		DONT_USE_CELLS='$(DONT_USE)' VERILOG_FILES='$(sort $(abspath $(wildcard $(ECO2_DIR)/b/rtl/*.sv)))' \
		do-yosys-canonicalize do-yosys do-1_synth
