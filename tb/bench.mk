# TESTBENCH
BENCH_BUILD := build/bench
BENCH_RUNS := workload latency burst reset config backpressure interleave reject aging retry_table egress_order egress_backpressure
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 1.111
BENCH_THREADS ?= 4
BENCH_DESIGN = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard macros/*.sv))
BENCH_OWN := $(shell sed 's|//.*||' tb/twill_rdu_tb.f)

include tools/simulator.mk

.PHONY: bench bench-four-state

# A run passes when BENCH PASS is its last line, not counting the simulator's own summary lines (- ...).
bench_check = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' || { grep -m 1 'BENCH FAIL' $(1) || tail -n 3 $(1); exit 1; }

# TWO-STATE RUNS
$(BENCH_BUILD)/two_state/twill_rdu_tb: $(BENCH_DESIGN) $(BENCH_OWN) tb/icg_cell.sv tb/twill_rdu_tb.f
	mkdir -p $(@D)
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module twill_rdu_tb -Mdir $(BENCH_BUILD)/two_state -o twill_rdu_tb \
		$(BENCH_DESIGN) tb/icg_cell.sv -f tb/twill_rdu_tb.f

bench: $(BENCH_BUILD)/two_state/twill_rdu_tb
	@status=0; for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/two_state/$$run.log; \
		$< +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		if ( $(call bench_check,$$log) ); then echo "$$run: pass"; else echo "$$run: FAIL"; status=1; fi; \
	done; exit $$status

# FOUR-STATE RUNS
$(BENCH_BUILD)/four_state/files.f: $(BENCH_DESIGN) tb/twill_rdu_tb.f
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_DESIGN) $(BENCH_OWN) > $@

bench-four-state: $(BENCH_BUILD)/four_state/files.f
	@status=0; for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/four_state/$$run.log; \
		$(call bench_four_state,$<,$(BENCH_SEED),+test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS)) \
			> $$log 2>&1; \
		if ( $(call bench_check,$$log) ); then echo "$$run: pass"; else echo "$$run: FAIL"; status=1; fi; \
	done; exit $$status
