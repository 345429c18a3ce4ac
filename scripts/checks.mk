BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_LIST ?= R L

# LIMITS
# Targets of the specification that the sign-off command does not measure.
SLVT_LIMIT := 32          # percent of the cells of one level
CHANNEL_LIMIT := 12       # um, plain channel between partitions
INSERTION_LIMIT := 595    # ps at SS with the late derate, to any flop or SRAM
SKEW_LIMIT := 100         # ps across the hierarchy

# INPUTS
# Scan, threshold voltage and channel checks read the netlists with stitched chains. Clock and flat timing
# read the routed netlists and their extracted parasitics. For a trial before routing, TIMING_SOURCE=estimated
# takes each level's database of ESTIMATED_STAGE_LEVEL with parasitics estimated from its placement.
CHECK_BUILD := $(BUILD)/checks
CHECK_STAGE ?= 3_place
PARTITION_LEF ?= $(BUILD)/rdu_part/3_place.lef
TIMING_SOURCE ?= routed
ROUTED_STAGE ?= final
FOUR_STATE_NETLISTS ?= $(BUILD)/twill_rdu/synth.v $(BUILD)/rdu_part/synth.v

ESTIMATED_STAGE_rdu_part ?= 3_place
ESTIMATED_STAGE_twill_rdu ?= 3_place

ifeq ($(TIMING_SOURCE),estimated)
TIMING_NETLIST = $(CHECK_BUILD)/estimated/$(1)/$(ESTIMATED_STAGE_$(1)).v
TIMING_SPEF = $(CHECK_BUILD)/estimated/$(1)/$(ESTIMATED_STAGE_$(1)).spef
else
TIMING_NETLIST = $(BUILD)/$(1)/$(ROUTED_STAGE).v
TIMING_SPEF = $(BUILD)/$(1)/$(ROUTED_STAGE).spef
endif
TIMING_MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram_256x64

CHECK_CELLS := $(CHECK_BUILD)/cells/asap7_cells.v
SRAM_MODELS := $(wildcard macros/*.sv)
FOUR_STATE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/twill_rdu.json"))["files"]))')

include tools/checks.mk

.SECONDEXPANSION:

.PHONY: check-scan check-four-state check-vt check-clock check-flat checks
.PHONY: check-bad check-bad-scan check-bad-four-state check-bad-vt check-bad-clock check-bad-flat

checks: check-scan check-four-state check-vt check-clock check-flat

# A run passes when its tool ended well and its log holds the PASS line and no FAIL line.
# $(call check_verdict,WORD,LOG)
check_verdict = grep -E '^$(1) (PASS|FAIL)' $(2); grep -q '^$(1) PASS' $(2) && ! grep -q '^$(1) FAIL' $(2)

# CELL MODELS
# Cells are simulated from their Liberty functions, with flops that update after every clock edge has
# settled, so a clock tree or a clock gate in the netlist causes no race in a delay-free run.
$(CHECK_CELLS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(PLATFORM_DIR) "$(sort $(VT_LIST) SL)" $@ > $(@D)/cell_models.log

# SCAN SHIFT
SCAN_NETLISTS_rdu_part = $(BUILD)/rdu_part/$(CHECK_STAGE).v
SCAN_NETLISTS_twill_rdu = $(BUILD)/twill_rdu/$(CHECK_STAGE).v $(BUILD)/rdu_part/$(CHECK_STAGE).v

# $(call scan_shift,TOP,NETLISTS,FOLDER)
scan_shift = mkdir -p $(3) && \
  python3 scripts/scan_chains.py bench --top $(1) $(addprefix --netlist ,$(2)) --out $(3)/scan_dut.svh > $(3)/chains.log && \
  printf '%s\n' $(SRAM_MODELS) $(2) tests/scan_shift_tb.sv > $(3)/files.f && \
  { $(call check_simulate,$(3)/files.f,scan_shift_tb,$(3),$(3)/sim.log); status=$$?; \
    $(call check_verdict,SCAN,$(3)/sim.log) && [ $$status -eq 0 ]; }

check-scan: check-scan-rdu_part check-scan-twill_rdu
.PHONY: check-scan-rdu_part check-scan-twill_rdu

check-scan-rdu_part check-scan-twill_rdu: check-scan-%: $(CHECK_CELLS) $$(SCAN_NETLISTS_$$*) scripts/scan_chains.py scripts/netlist.py tests/scan_shift_tb.sv
	@echo "scan shift of $*"
	@$(call scan_shift,$*,$(SCAN_NETLISTS_$*),$(CHECK_BUILD)/scan/$*)

# FOUR-STATE RESET
# $(call four_state,NAME,DESIGN_FILES)
four_state = mkdir -p $(CHECK_BUILD)/four_state/$(1) && \
  printf '%s\n' $(SRAM_MODELS) $(2) tests/four_state_tb.sv > $(CHECK_BUILD)/four_state/$(1)/files.f && \
  { $(call check_simulate,$(CHECK_BUILD)/four_state/$(1)/files.f,four_state_tb,.,$(CHECK_BUILD)/four_state/$(1)/sim.log); \
    status=$$?; grep -m 5 -E '^FOUR-STATE FAIL|^ERROR|error:' $(CHECK_BUILD)/four_state/$(1)/sim.log; \
    $(call check_verdict,FOUR-STATE,$(CHECK_BUILD)/four_state/$(1)/sim.log) && [ $$status -eq 0 ]; }

check-four-state: $(CHECK_CELLS) $(FOUR_STATE_RTL) $(FOUR_STATE_NETLISTS) tests/four_state_tb.sv
	@echo "four-state reset run of the RTL"
	@$(call four_state,rtl,$(FOUR_STATE_RTL))
	@echo "four-state reset run of the netlists $(FOUR_STATE_NETLISTS)"
	@$(call four_state,netlist,$(FOUR_STATE_NETLISTS))

# THRESHOLD VOLTAGES AND CHANNELS
check-vt: $(BUILD)/rdu_part/$(CHECK_STAGE).v $(BUILD)/twill_rdu/$(CHECK_STAGE).v $(BUILD)/twill_rdu/$(CHECK_STAGE).def \
    $(PARTITION_LEF) scripts/check_vt.py scripts/check_channels.py
	@python3 scripts/check_vt.py --top rdu_part --netlist $(BUILD)/rdu_part/$(CHECK_STAGE).v --limit $(SLVT_LIMIT)
	@python3 scripts/check_vt.py --top twill_rdu --netlist $(BUILD)/twill_rdu/$(CHECK_STAGE).v --limit $(SLVT_LIMIT)
	@python3 scripts/check_channels.py --def $(BUILD)/twill_rdu/$(CHECK_STAGE).def --lef $(PARTITION_LEF) \
	  --block rdu_part --limit $(CHANNEL_LIMIT)

# CLOCK AND FLAT TIMING
# Netlist and estimated parasitics of a placed database, for a trial before the layouts are routed.
$(CHECK_BUILD)/estimated/%.spef $(CHECK_BUILD)/estimated/%.v: $(BUILD)/%.odb scripts/estimate_spef.tcl
	@mkdir -p $(@D)
	@VT_LIST="$(VT_LIST)" TIMING_MACROS="$(TIMING_MACROS)" ODB_FILE=$< SPEF_FILE=$(CHECK_BUILD)/estimated/$*.spef NETLIST_FILE=$(CHECK_BUILD)/estimated/$*.v \
	  $(call check_timer,scripts/estimate_spef.tcl,$(CHECK_BUILD)/estimated/$*.log) \
	  || { tail -5 $(CHECK_BUILD)/estimated/$*.log; exit 1; }

TIMING_INPUTS = $(call TIMING_NETLIST,rdu_part) $(call TIMING_NETLIST,twill_rdu) \
  $(call TIMING_SPEF,rdu_part) $(call TIMING_SPEF,twill_rdu)

# $(call timing_env,TOP_NETLIST,REPORT_DIR)
timing_env = PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(VT_LIST)" TIMING_MACROS="$(TIMING_MACROS)" \
  TOP_NETLIST=$(1) PART_NETLIST=$(call TIMING_NETLIST,rdu_part) \
  TOP_SPEF=$(call TIMING_SPEF,twill_rdu) PART_SPEF=$(call TIMING_SPEF,rdu_part) REPORT_DIR=$(2)

# $(call clock_check,TOP_NETLIST,FOLDER)
clock_check = mkdir -p $(2) && { \
  $(call timing_env,$(1),$(2)) TIMING_CORNER=slow INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
    $(call check_timer,scripts/check_clock.tcl,$(2)/clock.log); status=$$?; \
  grep -E '^clock port' $(2)/clock.log; sed -n '/^no clock tree/p; /^group /,/^skew /p' $(2)/clock.log; grep -E '^Error' $(2)/clock.log; \
  $(call check_verdict,CLOCK,$(2)/clock.log) && [ $$status -eq 0 ]; }

check-clock: $(TIMING_INPUTS) scripts/flat_design.tcl scripts/check_clock.tcl
	@echo "clock insertion and skew, flat, on $(call TIMING_NETLIST,twill_rdu)"
	@$(call clock_check,$(call TIMING_NETLIST,twill_rdu),$(CHECK_BUILD)/clock)

# $(call flat_timing,TOP_NETLIST,FOLDER,MODES,CORNERS)
# One session for each mode and corner, as the sign-off command times them.
flat_timing = mkdir -p $(2) && failed=0 && \
  for mode in $(3); do for corner in $(4); do \
    log=$(2)/$${mode}_$$corner.log; \
    $(call timing_env,$(1),$(2)) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
      $(call check_timer,scripts/check_flat.tcl,$$log); status=$$?; \
    grep -E '^(clock port|func |shift |FLAT )' $$log; grep -E '^Error' $$log; \
    [ $$status -eq 0 ] && grep -q '^FLAT PASS' $$log || failed=1; \
  done; done; [ $$failed -eq 0 ]

check-flat: $(TIMING_INPUTS) scripts/flat_design.tcl scripts/check_flat.tcl
	@echo "flat timing of both levels on $(call TIMING_NETLIST,twill_rdu)"
	@$(call flat_timing,$(call TIMING_NETLIST,twill_rdu),$(CHECK_BUILD)/flat,func shift,slow fast)

# BAD INPUTS
# Each target passes only when its check fails on a broken copy, for the reason that the copy was made to
# show.
# $(call must_fail,COMMANDS,LOG,PATTERN)
must_fail = if ( $(1) ) > $(2) 2>&1; then echo "the check passed a bad input, see $(2)"; exit 1; fi; \
  grep -m 2 -E '$(3)' $(2) || { echo "the check failed for another reason, see $(2)"; exit 1; }

CHECK_CASES := $(CHECK_BUILD)/cases

check-bad: check-bad-scan check-bad-four-state check-bad-vt check-bad-clock check-bad-flat

check-bad-scan: $(CHECK_CELLS) $(BUILD)/rdu_part/$(CHECK_STAGE).v tests/cases/scan_enable_cut.json tests/cases/scan_swap.json
	@mkdir -p $(CHECK_CASES)
	@for case in scan_enable_cut scan_swap; do \
	  python3 scripts/scan_chains.py break --top rdu_part --netlist $(BUILD)/rdu_part/$(CHECK_STAGE).v \
	    --case tests/cases/$$case.json --out $(CHECK_CASES)/$$case.v || exit 1; \
	  $(call must_fail,$(call scan_shift,rdu_part,$(CHECK_CASES)/$$case.v,$(CHECK_CASES)/$$case),$(CHECK_CASES)/$$case.log,SCAN FAIL); \
	done

check-bad-four-state: $(CHECK_CELLS) $(FOUR_STATE_RTL) tests/cases/four_state_no_reset.patch tests/four_state_tb.sv
	@rm -rf $(CHECK_CASES)/four_state_rtl && mkdir -p $(CHECK_CASES)/four_state_rtl
	@cp -r rtl $(CHECK_CASES)/four_state_rtl/ && patch -s -p1 -d $(CHECK_CASES)/four_state_rtl < tests/cases/four_state_no_reset.patch
	@$(call must_fail,$(call four_state,bad_rtl,$(addprefix $(CHECK_CASES)/four_state_rtl/,$(FOUR_STATE_RTL))),$(CHECK_CASES)/four_state.log,FOUR-STATE FAIL)

check-bad-vt: tests/cases/slvt_heavy.v tests/cases/channels_wide.def $(PARTITION_LEF)
	@mkdir -p $(CHECK_CASES)
	@$(call must_fail,python3 scripts/check_vt.py --top slvt_heavy --netlist tests/cases/slvt_heavy.v --limit $(SLVT_LIMIT),$(CHECK_CASES)/vt.log,VT FAIL)
	@$(call must_fail,python3 scripts/check_channels.py --def tests/cases/channels_wide.def --lef $(PARTITION_LEF) \
	  --block rdu_part --limit $(CHANNEL_LIMIT),$(CHECK_CASES)/channels.log,CHANNELS FAIL)

$(CHECK_CASES)/partition_clock_cut.v: $(call TIMING_NETLIST,twill_rdu) tests/cases/partition_clock_cut.json scripts/netlist_edit.py
	@mkdir -p $(@D)
	@python3 scripts/netlist_edit.py tests/cases/partition_clock_cut.json $< $@

check-bad-clock: $(TIMING_INPUTS) $(CHECK_CASES)/partition_clock_cut.v
	@$(call must_fail,$(call clock_check,$(CHECK_CASES)/partition_clock_cut.v,$(CHECK_CASES)/clock),$(CHECK_CASES)/clock.log,CLOCK FAIL.*without an arrival)

check-bad-flat: $(TIMING_INPUTS) $(CHECK_CASES)/partition_clock_cut.v
	@$(call must_fail,$(call flat_timing,$(CHECK_CASES)/partition_clock_cut.v,$(CHECK_CASES)/flat,func,slow),$(CHECK_CASES)/flat.log,FLAT FAIL.*unconstrained endpoints)
