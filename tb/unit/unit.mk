# Unit tests of the lane's FMA and ALU, run from the repository root with "make unit"

UNIT_DIR ?= build/unit
UNIT_JOBS ?= 2
UNIT_VERILATOR_FLAGS := --binary --build-jobs $(UNIT_JOBS)

.PHONY: unit unit-fma unit-alu

unit: unit-fma unit-alu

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
