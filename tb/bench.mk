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

# HOLD MUTANT
# The aged-hold phase of run aging on a copy of the RTL in which any registered pick of the held die clears
# the hold, not only a soft pick of its channel: it must fail on the buffer taken by the later die.
HOLD_MUTANT := $(BENCH_BUILD)/hold_mutant

.PHONY: check-hold-mutant
check-hold-mutant: $(BENCH_DESIGN) $(BENCH_OWN) tb/icg_cell.sv
	@rm -rf $(HOLD_MUTANT) && mkdir -p $(HOLD_MUTANT) && cp -r rtl $(HOLD_MUTANT)/
	@sed -i 's/assign hold_clear = pick_q && pick_soft && pick_channel == 1.(c) && /assign hold_clear = /' \
	  $(HOLD_MUTANT)/rtl/scheduler.sv
	@grep -q 'assign hold_clear = (|(hold\[c\]' $(HOLD_MUTANT)/rtl/scheduler.sv \
	  || { echo "HOLD MUTANT FAIL: the scheduler's hold clear was not found to mutate"; exit 1; }
	@verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module twill_rdu_tb -Mdir $(HOLD_MUTANT)/obj -o twill_rdu_tb \
	  $$(ls $(HOLD_MUTANT)/rtl/*.sv macros/*.sv | LC_ALL=C sort) tb/icg_cell.sv $(BENCH_OWN) \
	  > $(HOLD_MUTANT)/build.log 2>&1 || { tail -5 $(HOLD_MUTANT)/build.log; exit 1; }
	@$(call must_fail,$(HOLD_MUTANT)/obj/twill_rdu_tb +test=aging +seed=1 +period_ns=$(BENCH_PERIOD_NS) \
	  > $(HOLD_MUTANT)/sim.log 2>&1; cat $(HOLD_MUTANT)/sim.log; \
	  grep -v '^- ' $(HOLD_MUTANT)/sim.log | tail -n 1 | grep -qx 'BENCH PASS',$(HOLD_MUTANT)/run.log,BENCH FAIL aging: aged hold: ch[0-9]* die 10 .*took the buffer held for die 3)
