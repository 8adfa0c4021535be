# ECO 1, revision B of the lane: the frozen RTL with the patch applied to a copy in build/eco1

ECO1_DIR ?= build/eco1
ECO1_PATCHES = eco/eco1_lane_starvation.patch
ECO1_PROBE = tb/eco/vpu_tb_starvation.sv
ECO1_RUNS = starvation
ECO1_BENCH_RUNS ?= $(BENCH_RUNS) $(ECO1_RUNS)

.PHONY: eco1-rtl eco1-bench eco1-starvation-a eco1-synth

$(ECO1_DIR)/rtl.done: $(wildcard rtl/*.sv) $(ECO1_PATCHES)
	rm -rf $(ECO1_DIR)/rtl $@
	mkdir -p $(ECO1_DIR)
	cp -r rtl $(ECO1_DIR)/rtl
	for patch in $(ECO1_PATCHES); do patch -p1 --forward --quiet -d $(ECO1_DIR) < $$patch || exit 1; done
	touch $@

eco1-rtl: $(ECO1_DIR)/rtl.done

# The top-level bench with the starvation probe bound into every lane, on revision B and on revision A
$(ECO1_DIR)/bench_b/kokanee_vpu_tb: $(ECO1_DIR)/rtl.done $(BENCH_SRAMS) $(BENCH_CELLS) $(BENCH_SOURCES) $(ECO1_PROBE)
	mkdir -p $(@D)
	verilator $(BENCH_VERILATOR_FLAGS) --top-module kokanee_vpu_tb --Mdir $(@D) -o kokanee_vpu_tb \
		$(BENCH_SRAMS) $(BENCH_CELLS) $(ECO1_DIR)/rtl/vpu_pkg.sv \
		$$(ls $(ECO1_DIR)/rtl/*.sv | grep -v /vpu_pkg.sv) $(BENCH_SOURCES) $(ECO1_PROBE) \
		> $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

$(ECO1_DIR)/bench_a/kokanee_vpu_tb: $(BENCH_SRAMS) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) $(ECO1_PROBE)
	mkdir -p $(@D)
	verilator $(BENCH_VERILATOR_FLAGS) --top-module kokanee_vpu_tb --Mdir $(@D) -o kokanee_vpu_tb \
		$(BENCH_SRAMS) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) $(ECO1_PROBE) \
		> $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

# Revision B's runs. A run passes only on BENCH PASS with no BENCH FAIL, so also only if no thread
# lost more than 8 cycles running, and the starvation run must reach that limit in every lane.
eco1-bench: $(ECO1_DIR)/bench_b/kokanee_vpu_tb
	@status=0; \
	for run in $(ECO1_BENCH_RUNS); do \
		log=$(ECO1_DIR)/bench_b/$$run.log; \
		$< +verilator+quiet +test=$$run +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		reached=$$(sed -n 's/^STARVATION .* limit reached \([0-9]*\) times.*/\1/p' $$log | sort -n | head -n 1); \
		if ! grep -v -e '^- ' -e '^STARVATION ' $$log | tail -n 1 | grep -qx 'BENCH PASS' || grep -q 'BENCH FAIL' $$log; then \
			echo "$$run: FAIL, see $$log"; grep -m 5 'BENCH FAIL' $$log; status=1; \
		elif [ $$run = starvation ] && [ "$${reached:-0}" -eq 0 ]; then \
			echo "$$run: FAIL, a lane never reached the limit of 8 lost cycles, see $$log"; status=1; \
		else \
			echo "$$run: pass $$(grep '^FIGURE' $$log | tr '\n' ' ')$$([ $$run = starvation ] && echo "limit of 8 lost cycles reached in every lane, at least $$reached times")"; \
		fi; \
	done; \
	exit $$status

# The starvation run on revision A, which must fail: its thread 3 loses more than 8 cycles running
eco1-starvation-a: $(ECO1_DIR)/bench_a/kokanee_vpu_tb
	@log=$(ECO1_DIR)/bench_a/starvation.log; \
	$< +verilator+quiet +test=starvation +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	if grep -q 'cycles running, more than 8' $$log; then \
		echo "starvation on revision A: fails as expected"; grep -m 3 'BENCH FAIL' $$log; \
	else \
		echo "starvation on revision A: the probe found no run above 8, see $$log"; exit 1; \
	fi

# Synthesis of revision B's lane by the flow, in its own variant beside revision A's
ECO1_VARIANT ?= eco1

eco1-synth: $(ECO1_DIR)/rtl.done
	$(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/vpu_lane/config.mk \
		WORK_HOME=$(CURDIR)/build/flow/vpu_lane FLOW_VARIANT=$(ECO1_VARIANT) NUM_CORES=$(NUM_CORES) \
		DONT_USE_CELLS='$(DONT_USE)' VERILOG_FILES="$$(ls $(CURDIR)/$(ECO1_DIR)/rtl/*.sv | sort | tr '\n' ' ')" \
		do-yosys-canonicalize do-yosys do-1_synth
