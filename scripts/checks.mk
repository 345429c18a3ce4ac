BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_LIST ?= R L SL

# LIMITS
# Targets of the specification that the sign-off command does not measure.
SLVT_LIMIT := 32          # percent of the cells of one level
CHANNEL_LIMIT := 12       # um, plain channel between partitions
INSERTION_LIMIT := 595    # ps at SS with the late derate, to any flop or SRAM
SKEW_LIMIT := 100         # ps across the hierarchy

# CLOCK BUDGETS
# The plan's split of the insertion limit, at SS with the late derate.
TOP_TREE_BUDGET := 330         # ps, top clock pin to every partition clock pin
SLOT_SPREAD_BUDGET := 20       # ps between the eight partition clock pins
PARTITION_TREE_BUDGET := 190   # ps, partition clock pin to its flops and SRAMs
PARTITION_SKEW_BUDGET := 45    # ps inside one partition
SPINE_MATCH_BUDGET := 25       # ps, spine registers and SRAMs against the partitions' register mean

# INPUTS
# Scan, threshold voltage and channel checks read the netlists with stitched chains. Clock and flat timing
# read the routed netlists, their extracted parasitics and their DEF, from TIMING_DIR. For a trial before
# routing, TIMING_SOURCE=estimated takes each level's database of ESTIMATED_STAGE_LEVEL with parasitics
# estimated from its placement.
CHECK_BUILD ?= $(BUILD)/checks
PART_BUILD ?= $(BUILD)/rdu_part
TOP_BUILD ?= $(BUILD)/twill_rdu
CHECK_STAGE ?= 3_place
PARTITION_LEF ?= $(PART_BUILD)/3_place.lef
TIMING_SOURCE ?= routed
ROUTED_STAGE ?= final
TIMING_DIR ?= $(BUILD)
FOUR_STATE_NETLISTS ?= $(TOP_BUILD)/synth.v $(PART_BUILD)/synth.v

ESTIMATED_STAGE_rdu_part ?= 3_place
ESTIMATED_STAGE_twill_rdu ?= 3_place

ifeq ($(TIMING_SOURCE),estimated)
TIMING_NETLIST = $(CHECK_BUILD)/estimated/$(1)/$(ESTIMATED_STAGE_$(1)).v
TIMING_SPEF = $(CHECK_BUILD)/estimated/$(1)/$(ESTIMATED_STAGE_$(1)).spef
TIMING_DEF = $(BUILD)/$(1)/$(ESTIMATED_STAGE_$(1)).def
else
TIMING_NETLIST = $(TIMING_DIR)/$(1)/$(ROUTED_STAGE).v
TIMING_SPEF = $(TIMING_DIR)/$(1)/$(ROUTED_STAGE).spef
TIMING_DEF = $(TIMING_DIR)/$(1)/$(ROUTED_STAGE).def
endif
TIMING_MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram_256x64

# Flat timing covers every mode and corner. A run of fewer fails, so the target never passes on part of them.
FLAT_MODES := func shift
FLAT_CORNERS := slow typical fast
TIMING_MODES ?= $(FLAT_MODES)
TIMING_CORNERS ?= $(FLAT_CORNERS)

CHECK_CELLS := $(CHECK_BUILD)/cells/asap7_cells.v
SRAM_MODELS := $(wildcard macros/*.sv)
FOUR_STATE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/twill_rdu.json"))["files"]))')

include tools/checks.mk

.SECONDEXPANSION:

.PHONY: check-scan check-four-state check-vt check-clock check-flat checks
.PHONY: check-bad check-bad-scan check-bad-four-state check-bad-vt check-bad-clock check-bad-flat check-bad-bump-points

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
SCAN_NETLISTS_rdu_part = $(PART_BUILD)/$(CHECK_STAGE).v
SCAN_NETLISTS_twill_rdu = $(TOP_BUILD)/$(CHECK_STAGE).v $(PART_BUILD)/$(CHECK_STAGE).v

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
check-vt: $(PART_BUILD)/$(CHECK_STAGE).v $(TOP_BUILD)/$(CHECK_STAGE).v $(TOP_BUILD)/$(CHECK_STAGE).def \
    $(PARTITION_LEF) scripts/check_vt.py scripts/check_channels.py
	@python3 scripts/check_vt.py --top rdu_part --netlist $(PART_BUILD)/$(CHECK_STAGE).v --limit $(SLVT_LIMIT)
	@python3 scripts/check_vt.py --top twill_rdu --netlist $(TOP_BUILD)/$(CHECK_STAGE).v --limit $(SLVT_LIMIT)
	@python3 scripts/check_channels.py --def $(TOP_BUILD)/$(CHECK_STAGE).def --lef $(PARTITION_LEF) \
	  --block rdu_part --limit $(CHANNEL_LIMIT)

# CLOCK AND FLAT TIMING
# Netlist and estimated parasitics of a placed database, for a trial before the layouts are routed.
$(CHECK_BUILD)/estimated/%.spef $(CHECK_BUILD)/estimated/%.v: $(BUILD)/%.odb scripts/estimate_spef.tcl
	@mkdir -p $(@D)
	@VT_LIST="$(VT_LIST)" TIMING_MACROS="$(TIMING_MACROS)" ODB_FILE=$< SPEF_FILE=$(CHECK_BUILD)/estimated/$*.spef NETLIST_FILE=$(CHECK_BUILD)/estimated/$*.v \
	  $(call check_timer,scripts/estimate_spef.tcl,$(CHECK_BUILD)/estimated/$*.log) \
	  || { tail -5 $(CHECK_BUILD)/estimated/$*.log; exit 1; }

TIMING_INPUTS = $(foreach level,rdu_part twill_rdu,$(call TIMING_NETLIST,$(level)) $(call TIMING_SPEF,$(level)) \
  $(call TIMING_DEF,$(level)))

# COPIES OF THE ROUTED LAYOUTS
# A copy in a folder of its own stays fixed while the flow rebuilds a level. make must never rebuild it
# through the flow's rules, and the checks refuse it once it differs from the sums taken when it was made.
COPIED_LEVEL_FILES := $(addprefix $(ROUTED_STAGE).,v spef def odb)

ifneq ($(TIMING_DIR),$(BUILD))
ifneq ($(TIMING_SOURCE),estimated)
$(foreach level,rdu_part twill_rdu,$(addprefix $(TIMING_DIR)/$(level)/,$(COPIED_LEVEL_FILES))):
	@echo "missing $@, copy the routed layouts with make timing-inputs TIMING_DIR=$(TIMING_DIR)"; exit 1
endif
endif

.PHONY: timing-inputs
timing-inputs:
	@[ "$(TIMING_DIR)" != "$(BUILD)" ] || { echo "set TIMING_DIR to a folder of its own"; exit 1; }
	@for level in rdu_part twill_rdu; do \
	  source=$(TOP_BUILD); [ $$level = rdu_part ] && source=$(PART_BUILD); \
	  mkdir -p $(TIMING_DIR)/$$level && \
	  for file in $(COPIED_LEVEL_FILES); do cp -p $$source/$$file $(TIMING_DIR)/$$level/ || exit 1; done; \
	done
	@cd $(TIMING_DIR) && sha256sum $(foreach level,rdu_part twill_rdu,$(addprefix $(level)/,$(COPIED_LEVEL_FILES))) \
	  | tee SHA256SUMS

verify_copies = if [ -f $(TIMING_DIR)/SHA256SUMS ]; then \
  (cd $(TIMING_DIR) && sha256sum --quiet -c SHA256SUMS) || { echo "the copies in $(TIMING_DIR) have changed"; exit 1; }; fi

# $(call timing_env,TOP_NETLIST,REPORT_DIR,OTHER_INPUTS)
# OTHER_INPUTS replaces some of the files below, as in PART_SPEF=broken.spef.
timing_env = PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(VT_LIST)" TIMING_MACROS="$(TIMING_MACROS)" \
  TOP_NETLIST=$(1) PART_NETLIST=$(call TIMING_NETLIST,rdu_part) \
  TOP_SPEF=$(call TIMING_SPEF,twill_rdu) PART_SPEF=$(call TIMING_SPEF,rdu_part) \
  TOP_DEF=$(call TIMING_DEF,twill_rdu) PART_DEF=$(call TIMING_DEF,rdu_part) REPORT_DIR=$(2) $(3)

# The limits and budgets hold at SS. CLOCK_CORNER=fast measures the same figures at FF, for the integration
# notes, judged against the same limits and written to a folder of its own.
CLOCK_CORNER ?= slow
CLOCK_FOLDER := $(CHECK_BUILD)/clock$(if $(filter-out slow,$(CLOCK_CORNER)),_$(CLOCK_CORNER))

# The spare flops that the clock check expects, from each level's spare list.
PARTITION_COUNT := 8
spare_flops = $$(awk -F, '$$2 == "sdf"' $(1) | wc -l)

# $(call clock_check,TOP_NETLIST,FOLDER,OTHER_INPUTS)
clock_check = mkdir -p $(2) && { \
  [ -f $(TOP_BUILD)/spares.csv ] && [ -f $(PART_BUILD)/spares.csv ] || { echo "CLOCK FAIL: no spare list"; exit 1; }; \
  SPARE_FLOPS_TOP=$(call spare_flops,$(TOP_BUILD)/spares.csv) SPARE_FLOPS_PARTITION=$(call spare_flops,$(PART_BUILD)/spares.csv) \
  PARTITION_COUNT=$(PARTITION_COUNT) $(call timing_env,$(1),$(2),$(3)) TIMING_CORNER=$(CLOCK_CORNER) INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
    TOP_TREE_BUDGET=$(TOP_TREE_BUDGET) SLOT_SPREAD_BUDGET=$(SLOT_SPREAD_BUDGET) \
    PARTITION_TREE_BUDGET=$(PARTITION_TREE_BUDGET) PARTITION_SKEW_BUDGET=$(PARTITION_SKEW_BUDGET) \
    SPINE_MATCH_BUDGET=$(SPINE_MATCH_BUDGET) \
    $(call check_timer,scripts/check_clock.tcl,$(2)/clock.log); status=$$?; \
  grep -E '^(clock port|timer: |(clock )?nets without parasitics|register clock pins tied|[^ ]+\.def: )' $(2)/clock.log; \
  sed -n '/^no clock tree/p; /^group /,/^skew /p' $(2)/clock.log; grep -E -A5 '^Error' $(2)/clock.log; \
  $(call check_verdict,CLOCK,$(2)/clock.log) && [ $$status -eq 0 ]; }

check-clock: $(TIMING_INPUTS) scripts/flat_design.tcl scripts/check_clock.tcl $(TOP_BUILD)/spares.csv $(PART_BUILD)/spares.csv
	@$(verify_copies)
	@echo "clock insertion and skew, flat, at corner $(CLOCK_CORNER), on $(call TIMING_NETLIST,twill_rdu)"
	@$(call clock_check,$(call TIMING_NETLIST,twill_rdu),$(CLOCK_FOLDER))

# $(call flat_timing,TOP_NETLIST,FOLDER,MODES,CORNERS,OTHER_INPUTS)
# One session for each mode and corner, as the sign-off command times them. The summary then needs a
# verdict from every mode and corner of the flat check.
flat_timing = mkdir -p $(2) && rm -f $(2)/*.log && failed=0 && \
  for mode in $(3); do for corner in $(4); do \
    log=$(2)/$${mode}_$$corner.log; \
    $(call timing_env,$(1),$(2),$(5)) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
      $(call check_timer,scripts/check_flat.tcl,$$log); status=$$?; \
    grep -E '^(clock port|timer: |nets without parasitics|[^ ]+\.def: |FLAT )' $$log; grep -E -A5 '^Error' $$log; \
    [ $$status -eq 0 ] && grep -q '^FLAT PASS' $$log || failed=1; \
  done; done; \
  echo "summary in $(2)"; \
  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
    grep -h -E "^$$mode $$corner: setup" $(2)/$${mode}_$$corner.log 2>/dev/null \
      || { echo "FLAT FAIL: no result for $$mode $$corner"; failed=1; }; \
  done; done; [ $$failed -eq 0 ]

check-flat: $(TIMING_INPUTS) scripts/flat_design.tcl scripts/check_flat.tcl
	@$(verify_copies)
	@echo "flat timing of both levels on $(call TIMING_NETLIST,twill_rdu)"
	@$(call flat_timing,$(call TIMING_NETLIST,twill_rdu),$(CHECK_BUILD)/flat,$(TIMING_MODES),$(TIMING_CORNERS))

# BUMP FEED POINTS
# The top's static drop is fed on the M9 straps under the bump pads. The block for the sign-off settings goes
# to bump_points.toml only when every point lies on a wire of its net, and then replaces the [power] table of
# signoff/twill_rdu.toml.
BUMP_BUILD ?= $(BUILD)/bumps
BUMP_DB ?= $(BUILD)/twill_rdu/2_pdn.odb

# $(call bump_points,DB,SHIFT,LOG)
bump_points = TOP_DB=$(1) POINT_SHIFT=$(2) $(call check_timer,scripts/bump_points.tcl,$(3)); status=$$?; \
  grep -E '^(BUMPS|Error)' $(3); grep -q '^BUMPS PASS' $(3) && ! grep -q '^BUMPS FAIL' $(3) && [ $$status -eq 0 ]

.PHONY: bump-points
bump-points: $(BUMP_DB) scripts/bump_points.tcl
	@mkdir -p $(BUMP_BUILD)
	@$(call bump_points,$<,0,$(BUMP_BUILD)/bump_points.log) && \
	  sed -n '/^\[power\]/,/^$$/p' $(BUMP_BUILD)/bump_points.log | sed '/^$$/d' > $(BUMP_BUILD)/bump_points.toml
	@python3 scripts/splice_power.py signoff/twill_rdu.toml $(BUMP_BUILD)/bump_points.toml

# BAD INPUTS
# Each target passes only when its check fails on a broken copy, for the reason that the copy was made to
# show.
# $(call must_fail,COMMANDS,LOG,PATTERN)
must_fail = if ( $(1) ) > $(2) 2>&1; then echo "the check passed a bad input, see $(2)"; exit 1; fi; \
  grep -m 2 -E '$(3)' $(2) || { echo "the check failed for another reason, see $(2)"; exit 1; }

CHECK_CASES := $(CHECK_BUILD)/cases

# SPARES
# Each level's spare sets by type and place, for a later metal fix, and the check that every logic cell and
# control register has a set within the level's distances. The settings are read from the level's flow
# settings, so the check holds the layout to what placed it.
spare_setting = $(shell sed -n 's/^set spare_$(2) *\([0-9.]*\).*/\1/p' flow/$(1)/spares.tcl)
spare_prefixes = $(shell sed -n '/^set spare_control_prefixes {/,/^}/p' flow/$(1)/spares.tcl | grep -v '[{}]')
SPARE_MIX := $(shell sed -n '/^set spare_mix {/,/^}/p' flow/spares.tcl | grep -v '[{}]' | awk '{printf "%s%s=%s", sep, $$1, $$3; sep=","}')
SPARE_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)

# $(call spare_check,LEVEL,DEF,CSV)
spare_check = python3 scripts/spare_list.py --def $(2) --design $(1) --lef $(SPARE_LEFS) --lib $(SPARE_LIBS) \
  --core-distance $(call spare_setting,$(1),core_distance) --control-distance $(call spare_setting,$(1),control_distance) \
  --control-prefixes $(call spare_prefixes,$(1)) --mix $(SPARE_MIX) --csv $(3)

.PHONY: check-spares check-bad-spares
$(BUILD)/rdu_part/spares.csv $(BUILD)/twill_rdu/spares.csv: $(BUILD)/%/spares.csv: \
    $(BUILD)/%/final.def scripts/spare_list.py flow/spares.tcl flow/%/spares.tcl
	@$(call spare_check,$*,$<,$@.new) > $(@:.csv=.txt) || { cat $(@:.csv=.txt); rm -f $@.new; exit 1; }
	@mv $@.new $@

check-spares: $(BUILD)/rdu_part/spares.csv $(BUILD)/twill_rdu/spares.csv
	@cat $(BUILD)/rdu_part/spares.txt $(BUILD)/twill_rdu/spares.txt

# The check must fail on a layout with sets 20 to 29 taken out, and on the placed layout, which has none.
check-bad-spares: $(BUILD)/rdu_part/final.def $(BUILD)/rdu_part/3_place.def scripts/spare_list.py
	@mkdir -p $(CHECK_CASES)
	@sed -E '/^ *- spare_2[0-9]_[a-z0-9_]+ [A-Za-z0-9]+_ASAP7_75t_R /d' $(BUILD)/rdu_part/final.def > $(CHECK_CASES)/no_sets_20s.def
	@$(call must_fail,$(call spare_check,rdu_part,$(CHECK_CASES)/no_sets_20s.def,$(CHECK_CASES)/no_sets_20s.csv),$(CHECK_CASES)/spares_set.log,SPARES FAIL)
	@$(call must_fail,$(call spare_check,rdu_part,$(BUILD)/rdu_part/3_place.def,$(CHECK_CASES)/none.csv),$(CHECK_CASES)/spares_none.log,SPARES FAIL)

check-bad: check-bad-scan check-bad-four-state check-bad-vt check-bad-clock check-bad-flat check-bad-bump-points \
  check-bad-spares

check-bad-scan: $(CHECK_CELLS) $(PART_BUILD)/$(CHECK_STAGE).v tests/cases/scan_enable_cut.json tests/cases/scan_swap.json
	@mkdir -p $(CHECK_CASES)
	@for case in scan_enable_cut scan_swap; do \
	  python3 scripts/scan_chains.py break --top rdu_part --netlist $(PART_BUILD)/$(CHECK_STAGE).v \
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

# The top's parasitics lose the pin too, so that they still match the netlist.
$(CHECK_CASES)/partition_clock_cut.spef: $(call TIMING_SPEF,twill_rdu) tests/cases/partition_clock_cut.json
	@mkdir -p $(@D)
	@set -- $$(python3 -c 'import json, sys; case = json.load(open(sys.argv[1])); print(case["instance"], case["pin"])' \
	  tests/cases/partition_clock_cut.json) && \
	awk -v instance=$$1 -v pin=$$2 '/^\*[0-9]+ / && $$2 == instance {node = $$1 ":" pin " "} \
	  node != "" && index($$0, node) {next} {print}' $< > $@

# The wire from the top's last clock buffer to two partition clock pins, with its resistance multiplied.
$(CHECK_CASES)/partition_clock_slow.spef: $(call TIMING_SPEF,twill_rdu) tests/cases/partition_clock_slow.json
	@mkdir -p $(@D)
	@set -- $$(python3 -c 'import json, sys; case = json.load(open(sys.argv[1])); print(case["net"], case["resistance_factor"])' \
	  tests/cases/partition_clock_slow.json) && \
	awk -v net=$$1 -v factor=$$2 '/^\*NAME_MAP/ {names = 1} names && $$2 == net {key = $$1} /^\*PORTS/ {names = 0} \
	  /^\*D_NET / {inside = ($$2 == key)} inside && /^\*RES/ {res = 1} /^\*END/ {res = 0; if (inside) done = 1} \
	  inside && res && NF == 4 {$$4 = $$4 * factor; changed++} {print} \
	  END {if (!changed) {print "no resistance of " net " changed" > "/dev/stderr"; exit 1}}' $< > $@

# Broken copies of the parasitics and layouts, made from the timing inputs.
# $(call strip_wires,DEF,NET,OUT): the routed wire of one net taken out
strip_wires = awk -v net='$(2)' '/^NETS /{nets = 1} /^END NETS/{nets = 0} nets && $$1 == "-" {hit = ($$2 == net)} \
  nets && hit && /^ *(\+ ROUTED|NEW) / {if (/; *$$/) print "      ;"; next} {print}' $(1) > $(3)
# $(call drop_parasitics,SPEF,NETS,OUT): the entries of some nets left out
drop_parasitics = awk -v nets='$(2)' 'BEGIN {split(nets, names, " "); for (i in names) wanted[names[i]] = 1} \
  /^\*[0-9]+ / && ($$2 in wanted) {wanted[$$1] = 1} /^\*D_NET / {skip = ($$2 in wanted)} \
  skip {if (/^\*END/) skip = 0; next} {print}' $(1) > $(3)

$(CHECK_CASES)/spef_dropped/rdu_part.spef: $(call TIMING_SPEF,rdu_part)
	@mkdir -p $(@D)
	@$(call drop_parasitics,$<,_00001_,$@)
$(CHECK_CASES)/spef_dropped/twill_rdu.spef: $(call TIMING_SPEF,twill_rdu)
	@mkdir -p $(@D)
	@$(call drop_parasitics,$<,rpt_valid,$@)
$(CHECK_CASES)/spef_garbage/twill_rdu.spef: $(call TIMING_SPEF,twill_rdu)
	@mkdir -p $(@D)
	@awk '{print} /^\*D_NET / && !done {print "not a line of SPEF"; done = 1}' $< > $@
$(CHECK_CASES)/spef_unknown_pin/rdu_part.spef: $(call TIMING_SPEF,rdu_part)
	@mkdir -p $(@D)
	@awk '/^\*I / && !done {sub(/:[^ ]+ /, ":NO_SUCH_PIN "); done = 1} {print}' $< > $@
$(CHECK_CASES)/def_unrouted/rdu_part.def: $(call TIMING_DEF,rdu_part)
	@mkdir -p $(@D)
	@$(call strip_wires,$<,_00001_,$@)
$(CHECK_CASES)/clock_unrouted/twill_rdu.def: $(call TIMING_DEF,twill_rdu)
	@mkdir -p $(@D)
	@$(call strip_wires,$<,clk,$@)

CLOCK_CUT := $(CHECK_CASES)/partition_clock_cut.v $(CHECK_CASES)/partition_clock_cut.spef

# A functional register of the partition clocked from a spare set's tie net, as a patch could leave it.
# Its pin leaves the clock net's parasitics too, so that they still match the netlist.
$(CHECK_CASES)/register_clock_tied.v: $(call TIMING_NETLIST,rdu_part) tests/cases/register_clock_tied.json scripts/netlist_edit.py
	@mkdir -p $(@D)
	@python3 scripts/netlist_edit.py tests/cases/register_clock_tied.json $< $@
$(CHECK_CASES)/register_clock_tied.spef: $(call TIMING_SPEF,rdu_part) tests/cases/register_clock_tied.json
	@mkdir -p $(@D)
	@set -- $$(python3 -c 'import json, re, sys; case = json.load(open(sys.argv[1])); \
	  print(re.sub(r"([^A-Za-z0-9_])", lambda found: "\\" + found.group(1), case["instance"]), case["pin"])' \
	  tests/cases/register_clock_tied.json) && \
	INSTANCE="$$1" PIN="$$2" awk 'BEGIN {instance = ENVIRON["INSTANCE"]; pin = ENVIRON["PIN"]} \
	  /^\*[0-9]+ / && $$2 == instance {node = $$1 ":" pin " "} node != "" && index($$0, node) {next} {print} \
	  END {if (node == "") {print "no such instance in the parasitics" > "/dev/stderr"; exit 1}}' $< > $@

check-bad-clock: $(TIMING_INPUTS) $(CLOCK_CUT) $(CHECK_CASES)/clock_unrouted/twill_rdu.def $(CHECK_CASES)/partition_clock_slow.spef \
    $(CHECK_CASES)/register_clock_tied.v $(CHECK_CASES)/register_clock_tied.spef $(TOP_BUILD)/spares.csv $(PART_BUILD)/spares.csv
	@$(call must_fail,$(call clock_check,$(CHECK_CASES)/partition_clock_cut.v,$(CHECK_CASES)/clock,\
	  TOP_SPEF=$(CHECK_CASES)/partition_clock_cut.spef),$(CHECK_CASES)/clock.log,CLOCK FAIL.*without an arrival)
	@$(call must_fail,$(call clock_check,$(call TIMING_NETLIST,twill_rdu),$(CHECK_CASES)/clock_unrouted,TOP_DEF=$(CHECK_CASES)/clock_unrouted/twill_rdu.def),$(CHECK_CASES)/clock_unrouted.log,CLOCK FAIL.*clock nets without parasitics)
	@$(call must_fail,$(call clock_check,$(call TIMING_NETLIST,twill_rdu),$(CHECK_CASES)/clock_slow,TOP_SPEF=$(CHECK_CASES)/partition_clock_slow.spef),$(CHECK_CASES)/clock_slow.log,CLOCK FAIL.*top tree)
	@$(call must_fail,$(call clock_check,$(call TIMING_NETLIST,twill_rdu),$(CHECK_CASES)/clock_tied,\
	  PART_NETLIST=$(CHECK_CASES)/register_clock_tied.v PART_SPEF=$(CHECK_CASES)/register_clock_tied.spef),$(CHECK_CASES)/clock_tied.log,CLOCK FAIL.*clock pins without an arrival)

FLAT_CASES := spef_dropped/rdu_part.spef spef_dropped/twill_rdu.spef spef_garbage/twill_rdu.spef \
  spef_unknown_pin/rdu_part.spef def_unrouted/rdu_part.def

check-bad-flat: $(TIMING_INPUTS) $(CLOCK_CUT) $(addprefix $(CHECK_CASES)/,$(FLAT_CASES))
	@$(call must_fail,$(call flat_timing,$(CHECK_CASES)/partition_clock_cut.v,$(CHECK_CASES)/flat,func,slow,\
	  TOP_SPEF=$(CHECK_CASES)/partition_clock_cut.spef),$(CHECK_CASES)/flat.log,FLAT FAIL.*unconstrained endpoints)
	@$(call must_fail,$(call flat_timing,$(call TIMING_NETLIST,twill_rdu),$(CHECK_CASES)/corner_missing,func,slow),$(CHECK_CASES)/corner_missing.log,FLAT FAIL: no result for func typical)
	@$(call must_fail,$(call flat_timing,$(call TIMING_NETLIST,twill_rdu),$(CHECK_CASES)/spef_dropped,func,slow,\
	  TOP_SPEF=$(CHECK_CASES)/spef_dropped/twill_rdu.spef PART_SPEF=$(CHECK_CASES)/spef_dropped/rdu_part.spef),\
	  $(CHECK_CASES)/spef_dropped.log,^timer: 9 loaded nets without parasitics)
	@$(call must_fail,$(call flat_timing,$(call TIMING_NETLIST,twill_rdu),$(CHECK_CASES)/spef_garbage,func,slow,\
	  TOP_SPEF=$(CHECK_CASES)/spef_garbage/twill_rdu.spef),$(CHECK_CASES)/spef_garbage.log,cannot read .*spef_garbage/twill_rdu.spef in full)
	@$(call must_fail,$(call flat_timing,$(call TIMING_NETLIST,twill_rdu),$(CHECK_CASES)/spef_unknown_pin,func,slow,\
	  PART_SPEF=$(CHECK_CASES)/spef_unknown_pin/rdu_part.spef),$(CHECK_CASES)/spef_unknown_pin.log,cannot read .*spef_unknown_pin/rdu_part.spef in full)
	@$(call must_fail,$(call flat_timing,$(call TIMING_NETLIST,twill_rdu),$(CHECK_CASES)/def_unrouted,func,slow,\
	  PART_DEF=$(CHECK_CASES)/def_unrouted/rdu_part.def),$(CHECK_CASES)/def_unrouted.log,rdu_part.def: 1 of [0-9]+ signal nets)

# Every point moved off its strap into the gap beside it. The M9 straps of one net are 2 um wide on a 6 um
# pitch, so a shift of 5 um puts a point on the edge of the next strap.
BAD_POINT_SHIFT := 3.0    # um

check-bad-bump-points: $(BUMP_DB) scripts/bump_points.tcl
	@mkdir -p $(CHECK_CASES)
	@$(call must_fail,$(call bump_points,$<,$(BAD_POINT_SHIFT),$(CHECK_CASES)/bump_points_tool.log),$(CHECK_CASES)/bump_points.log,BUMPS FAIL point .* lies on no (VDD|VSS) wire)
