# RELEASE ECOS
# Release 1.0 stays buildable as it was signed off. Each later release is an ECO on the routed layouts of the
# release before it: its patches in eco/ are applied in order to a copy of the sources, the patched RTL is
# synthesized, the changed registers' cones are carried into the base release's routed partition, and the
# release's spares are placed. The folders of a release carry its tag: eco (1.1) and eco12 (1.2). Release 1.3
# (eco13) changes the bench, the reference model and the interface only, so it has patched sources and no
# layouts of its own, and is signed off on release 1.2's.
ECO_RELEASES := eco eco12
SOURCE_RELEASES := $(ECO_RELEASES) eco13
TOP_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/twill_rdu.json"))["files"]))')

# Registers whose next state the change moves. The patch tool stops with an error when any other
# register differs, scan outputs aside.
ECO_PATCHES_eco := eco/release_1_1.patch
ECO_BASE_PART_eco := $(BUILD)/rdu_part
ECO_BASE_TOP_eco := $(BUILD)/twill_rdu
ECO_REGISTERS_eco := u_ingress.word_retry_step* u_ingress.context_soft* u_scheduler.g_die*.u_slots.soft_kind*
ECO_SPARES_eco := 0

ECO_PATCHES_eco12 := eco/release_1_1.patch eco/release_1_2.patch
ECO_BASE_PART_eco12 := $(BUILD)/rdu_part_eco
ECO_BASE_TOP_eco12 := $(BUILD)/twill_rdu_eco
# Synthesis of the patched RTL gives bit 2 of each continuation offset another form of its enable logic,
# which the patch tool's sweep does not pair with the routed gates, so it would stop on them as unlisted.
# Listed, they are walked gate by gate, found equal and left as built (the patch rewires no pin of theirs),
# and the sign-off equivalence check proves them equal to the new netlist.
ECO_REGISTERS_eco12 := u_egress.older* u_formatter.g_channel*.continuation_offset*
ECO_SPARES_eco12 := 1

ECO_PATCHES_eco13 := eco/release_1_1.patch eco/release_1_2.patch eco/release_1_3.patch

ECO_SOURCE_INPUTS := $(wildcard rtl/*.sv macros/*.sv model/*.sv model/*.mk model/murphi/*.m tb/*.sv tb/*.f tb/*.mk \
  doc/interface.rst)
ECO_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(KIT_MACROS_rdu_part),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_LIBS := $(foreach vt,$(VT_LIST),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))
ECO_PART_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_LEFS)
ECO_TOP_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(KIT_MACROS_twill_rdu),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS_twill_rdu)

# $(call eco_gds,DEF,GDS,LEFS,CELL_GDS,LOG)
eco_gds = klayout -zz -r scripts/def_to_gds.py -rd def_file=$(1) -rd gds_file=$(2) \
  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(3)" -rd cell_gds="$(4)" \
  -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(5) 2>&1 || { tail $(5); rm -f $(2); exit 1; }

# $(call eco_source,TAG)
define eco_source
ECO_SOURCE_$(1) := $(BUILD)/$(1)/source
ECO_TOP_RTL_$(1) := $(addprefix $(BUILD)/$(1)/source/,$(TOP_DESIGN_FILES))

.PHONY: source-$(1)

# PATCHED SOURCES
$(BUILD)/$(1)/source/applied: $(ECO_PATCHES_$(1)) $(ECO_SOURCE_INPUTS)
	@rm -rf $(BUILD)/$(1)/source && mkdir -p $(BUILD)/$(1)/source
	@cp -r rtl macros model tb doc $(BUILD)/$(1)/source/
	@for patch in $(ECO_PATCHES_$(1)); do \
	  echo "patch $$$$patch"; patch -d $(BUILD)/$(1)/source -p1 -s --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	@touch $$@

$(addprefix $(BUILD)/$(1)/source/,$(sort $(RTL_rdu_part) $(TOP_DESIGN_FILES))): $(BUILD)/$(1)/source/applied ;

source-$(1): $(BUILD)/$(1)/source/applied
endef

$(foreach release,$(SOURCE_RELEASES),$(eval $(call eco_source,$(release))))

# $(call eco_release,TAG)
define eco_release
ECO_PART_$(1) := $(BUILD)/rdu_part_$(1)
ECO_TOP_$(1) := $(BUILD)/twill_rdu_$(1)
ECO_RTL_$(1) := $(addprefix $(BUILD)/$(1)/source/,$(RTL_rdu_part))
ECO_PART_ENV_$(1) := DESIGN=rdu_part RESULTS_DIR=$(BUILD)/rdu_part_$(1) SDC_FILE=$(SDC_rdu_part) \
  KIT_MACROS="$(KIT_MACROS_rdu_part)" BLACKBOXES= BLOCK_LEFS= BLOCK_LIBS=
ECO_TOP_ENV_$(1) := DESIGN=twill_rdu RESULTS_DIR=$(BUILD)/twill_rdu_$(1) SDC_FILE=$(SDC_twill_rdu) \
  KIT_MACROS="$(KIT_MACROS_twill_rdu)" BLACKBOXES="$(BLACKBOXES_twill_rdu)" BLOCK_LEFS="$(BLOCK_LEFS_twill_rdu)"

.PHONY: part-$(1) top-$(1) $(1)

# STAMPS
$(BUILD)/rdu_part_$(1)/synth.stamp: $(addprefix $(BUILD)/$(1)/source/,$(RTL_rdu_part)) $(SDC_SOURCES) $(SDC_rdu_part) \
    tools/synth.tcl FORCE
	$$(update_stamp)
$(BUILD)/rdu_part_$(1)/eco.stamp: $(ECO_BASE_PART_$(1))/final.odb $(BUILD)/rdu_part_$(1)/patch/patch.tcl flow/common.tcl \
    flow/rdu_part/config.tcl flow/checks.tcl flow/eco.tcl $(if $(filter 1,$(ECO_SPARES_$(1))),flow/spares.tcl flow/rdu_part/spares.tcl) \
    $(SDC_SOURCES) FORCE
	$$(update_stamp)
$(BUILD)/rdu_part_$(1)/eco_final.stamp: $(BUILD)/rdu_part_$(1)/eco_route.odb flow/common.tcl flow/rdu_part/config.tcl \
    flow/checks.tcl flow/eco_final.tcl $(SDC_SOURCES) FORCE
	$$(update_stamp)
$(BUILD)/rdu_part_$(1)/views.stamp: $(BUILD)/rdu_part_$(1)/final.odb $(BUILD)/rdu_part_$(1)/final.spef flow/common.tcl \
    flow/final_views.tcl $(SDC_SOURCES) FORCE
	$$(update_stamp)
$(BUILD)/rdu_part_$(1)/gds.stamp: $(BUILD)/rdu_part_$(1)/final.def scripts/def_to_gds.py $(ECO_PART_GDS_LEFS) $(CELL_GDS) FORCE
	$$(update_stamp)
$(BUILD)/twill_rdu_$(1)/views.stamp: $(BUILD)/twill_rdu_$(1)/final.odb $(BUILD)/twill_rdu_$(1)/final.spef \
    $(BUILD)/rdu_part_$(1)/views/rdu_part.lef flow/common.tcl flow/final_views.tcl $(SDC_SOURCES) FORCE
	$$(update_stamp)
$(BUILD)/twill_rdu_$(1)/gds.stamp: $(BUILD)/twill_rdu_$(1)/final.def $(BUILD)/rdu_part_$(1)/final.gds scripts/def_to_gds.py \
    $(ECO_TOP_GDS_LEFS) $(CELL_GDS) FORCE
	$$(update_stamp)

# PATCH
$(BUILD)/rdu_part_$(1)/patch/patch.tcl: $(ECO_BASE_PART_$(1))/final.v $(BUILD)/rdu_part_$(1)/synth.v \
    scripts/eco_cones.py scripts/netlist.py
	@mkdir -p $$(@D)
	@echo "eco patch $(1)"
	@python3 scripts/eco_cones.py --routed $(ECO_BASE_PART_$(1))/final.v --new $(BUILD)/rdu_part_$(1)/synth.v \
	  --top rdu_part --lef $(ECO_LEFS) --lib $(ECO_LIBS) \
	  --registers $(ECO_REGISTERS_$(1)) --prefix $(1) --work $$(@D) --tcl $$@ --report $$(@D)/patch.txt > $$(@D)/patch.log 2>&1 \
	  || { tail -5 $$(@D)/patch.log; rm -f $$@; exit 1; }
	@cat $$(@D)/patch.log

$(addprefix $(BUILD)/rdu_part_$(1)/final.,def v spef): $(BUILD)/rdu_part_$(1)/final.odb ;
$(addprefix $(BUILD)/rdu_part_$(1)/views/,rdu_part_slow.lib rdu_part_typical.lib rdu_part_fast.lib clock_latency.tcl): \
  $(BUILD)/rdu_part_$(1)/views/rdu_part.lef ;
$(addprefix $(BUILD)/twill_rdu_$(1)/views/,twill_rdu_slow.lib twill_rdu_typical.lib twill_rdu_fast.lib): \
  $(BUILD)/twill_rdu_$(1)/views/twill_rdu.lef ;

# GDS
$(BUILD)/rdu_part_$(1)/final.gds: $(BUILD)/rdu_part_$(1)/gds.stamp
	@echo "eco rdu_part_$(1) gds"
	@$$(call eco_gds,$(BUILD)/rdu_part_$(1)/final.def,$$@,$(ECO_PART_GDS_LEFS),$(CELL_GDS),$(BUILD)/rdu_part_$(1)/logs/gds.log)

# The top's GDS is merged with the release's partition in every slot.
$(BUILD)/twill_rdu_$(1)/final.gds: $(BUILD)/twill_rdu_$(1)/gds.stamp
	@mkdir -p $(BUILD)/twill_rdu_$(1)/logs
	@echo "eco twill_rdu_$(1) gds"
	@$$(call eco_gds,$(BUILD)/twill_rdu_$(1)/final.def,$$@,$(ECO_TOP_GDS_LEFS),$(CELL_GDS) $(BUILD)/rdu_part_$(1)/final.gds,$(BUILD)/twill_rdu_$(1)/logs/gds.log)

part-$(1): $(BUILD)/rdu_part_$(1)/final.gds $(BUILD)/rdu_part_$(1)/views/rdu_part.lef
top-$(1): $(BUILD)/twill_rdu_$(1)/final.gds $(BUILD)/twill_rdu_$(1)/final.v $(BUILD)/twill_rdu_$(1)/views/twill_rdu.lef
endef

$(foreach release,$(ECO_RELEASES),$(eval $(call eco_release,$(release))))

# RELEASE 1.1 TOP
# Release 1.1 does not edit the top: its database is release 1.0's, and its DEF is written again from it
# with a comment line, since the sign-off command refuses a [frozen] start that is the final layout itself.
$(BUILD)/twill_rdu_eco/top.stamp: $(BUILD)/twill_rdu/final.odb flow/eco_top.tcl FORCE
	$(update_stamp)
$(addprefix $(BUILD)/twill_rdu_eco/final.,odb v spef): $(BUILD)/twill_rdu_eco/final.%: $(BUILD)/twill_rdu/final.%
	@mkdir -p $(@D)
	cp -p $< $@

# RELEASE 1.2 TOP
# Release 1.2 places the spine's spares in release 1.1's top and routes their tie nets.
$(BUILD)/twill_rdu_eco12/eco.stamp: $(BUILD)/twill_rdu_eco/final.odb $(BUILD)/rdu_part_eco12/views/rdu_part_slow.lib \
    flow/common.tcl flow/twill_rdu/config.tcl \
    flow/checks.tcl flow/eco.tcl flow/spares.tcl flow/twill_rdu/spares.tcl $(SDC_SOURCES) FORCE
	$(update_stamp)
$(BUILD)/twill_rdu_eco12/eco_final.stamp: $(BUILD)/twill_rdu_eco12/eco_route.odb $(BUILD)/rdu_part_eco12/views/rdu_part.lef \
    flow/common.tcl flow/twill_rdu/config.tcl flow/checks.tcl flow/eco_final.tcl $(SDC_SOURCES) FORCE
	$(update_stamp)
$(addprefix $(BUILD)/twill_rdu_eco12/final.,def v spef): $(BUILD)/twill_rdu_eco12/final.odb ;
# The [frozen] start of release 1.2's top is release 1.1's top DEF.
top-eco12: $(BUILD)/twill_rdu_eco/final.def

# Names kept from release 1.1.
ECO_SOURCE := $(ECO_SOURCE_eco)
ECO_PART := $(ECO_PART_eco)
ECO_TOP := $(ECO_TOP_eco)
ECO_RTL := $(ECO_RTL_eco)
ECO_TOP_RTL := $(ECO_TOP_RTL_eco)
.PHONY: eco-source eco-rdu_part eco-twill_rdu eco eco12-source eco12
eco-source: source-eco
eco-rdu_part: part-eco
eco-twill_rdu: top-eco
eco: part-eco top-eco eco-lef-diff
eco12-source: source-eco12
eco12: part-eco12 top-eco12 eco12-lef-diff

# ABSTRACT
# The partition's pins and outline do not change, so release 1.1's abstract must equal release 1.0's, with
# which the top was built. Release 1.2's spares add tie nets inside the partition, which can change the
# abstract's obstructions but never its pins or size.
# The top's floorplan read the placed abstract, which lacks only the implant layers of the clock tree's
# cells, so pins and size are compared with it outside the obstructions.
lef_without_obstructions = sed '/^ *OBS/,/^ *END/d' $(1)

ECO_LEF ?= $(ECO_PART)/views/rdu_part.lef
ECO12_LEF ?= $(ECO_PART_eco12)/views/rdu_part.lef

# $(call lef_pins_diff,LEF,FOLDER)
lef_pins_diff = $(call lef_without_obstructions,$(BUILD)/rdu_part/3_place.lef) > $(2)/placed_pins.lef && \
  $(call lef_without_obstructions,$(1)) > $(2)/eco_pins.lef && \
  { diff $(2)/placed_pins.lef $(2)/eco_pins.lef > $(2)/placed.diff \
    || { echo "LEF FAIL: pins or size differ from the abstract that the top was built with"; exit 1; }; }

.PHONY: eco-lef-diff eco12-lef-diff
eco-lef-diff: $(ECO_LEF) $(BUILD)/rdu_part/views/rdu_part.lef $(BUILD)/rdu_part/3_place.lef
	@mkdir -p $(ECO_PART)/lef_diff
	@diff $(BUILD)/rdu_part/views/rdu_part.lef $(ECO_LEF) > $(ECO_PART)/lef_diff/final.diff \
	  || { echo "LEF FAIL: the patched abstract differs from release 1.0's"; head $(ECO_PART)/lef_diff/final.diff; exit 1; }
	@$(call lef_pins_diff,$(ECO_LEF),$(ECO_PART)/lef_diff)
	@echo "LEF PASS: $(ECO_LEF) equals release 1.0's final abstract, and its pins and size the placed one's"

eco12-lef-diff: $(ECO12_LEF) $(BUILD)/rdu_part/views/rdu_part.lef $(BUILD)/rdu_part/3_place.lef
	@mkdir -p $(ECO_PART_eco12)/lef_diff
	@$(call lef_without_obstructions,$(BUILD)/rdu_part/views/rdu_part.lef) > $(ECO_PART_eco12)/lef_diff/final_pins_1.0.lef
	@$(call lef_without_obstructions,$(ECO12_LEF)) > $(ECO_PART_eco12)/lef_diff/final_pins.lef
	@diff $(ECO_PART_eco12)/lef_diff/final_pins_1.0.lef $(ECO_PART_eco12)/lef_diff/final_pins.lef \
	  > $(ECO_PART_eco12)/lef_diff/final.diff \
	  || { echo "LEF FAIL: pins or size of the abstract differ from release 1.0's"; head $(ECO_PART_eco12)/lef_diff/final.diff; exit 1; }
	@$(call lef_pins_diff,$(ECO12_LEF),$(ECO_PART_eco12)/lef_diff)
	@diff $(BUILD)/rdu_part/views/rdu_part.lef $(ECO12_LEF) > $(ECO_PART_eco12)/lef_diff/obstructions.diff; \
	  echo "obstructions: $$(grep -c '^[<>]' $(ECO_PART_eco12)/lef_diff/obstructions.diff) lines differ from release 1.0's abstract"
	@echo "LEF PASS: $(ECO12_LEF) has release 1.0's pins and size, in the final and the placed abstract"

# FROZEN
# The except lists of the [frozen] tables follow the ECO: they are written from the start and final DEF,
# and the configurations are committed with them.
.PHONY: eco-frozen eco12-frozen
eco-frozen: $(BUILD)/rdu_part/final.def $(ECO_PART)/final.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(BUILD)/rdu_part/final.def $(ECO_PART)/final.def signoff/rdu_part-eco.toml
eco12-frozen: $(ECO_PART)/final.def $(ECO_PART_eco12)/final.def $(ECO_TOP)/final.def $(ECO_TOP_eco12)/final.def \
    scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(ECO_PART)/final.def $(ECO_PART_eco12)/final.def signoff/rdu_part-eco12.toml
	python3 scripts/eco_frozen.py $(ECO_TOP)/final.def $(ECO_TOP_eco12)/final.def signoff/twill_rdu-eco12.toml

# PROTOCOL MODELS
# The models of each release, run in its patched copy of the sources.
.PHONY: model-eco model-eco12
model-eco: source-eco
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f model/model.mk model
model-eco12: source-eco12
	$(MAKE) --no-print-directory -C $(ECO_SOURCE_eco12) -f model/model.mk model

# BAD INPUTS
# The abstract check must fail on an abstract with one pin moved by a track, and the patch tool on a
# register list that leaves out changed registers.
ECO_CASES := $(BUILD)/checks/cases/eco
.PHONY: check-bad-eco
check-bad-eco: $(ECO_PART)/views/rdu_part.lef $(BUILD)/rdu_part/final.v $(ECO_PART)/synth.v
	@mkdir -p $(ECO_CASES)
	@python3 -c 'import re,sys; text=open(sys.argv[1]).read(); pin=text.index("  PIN "); \
	  found=re.compile(r"RECT\s+(\S+)").search(text, pin); \
	  moved=text[:found.start(1)] + "%.3f" % (float(found.group(1)) + 0.054) + text[found.end(1):]; \
	  open(sys.argv[2], "w").write(moved)' $(ECO_PART)/views/rdu_part.lef $(ECO_CASES)/pin_moved.lef
	@$(call must_fail,$(MAKE) --no-print-directory eco-lef-diff ECO_LEF=$(ECO_CASES)/pin_moved.lef,$(ECO_CASES)/lef.log,LEF FAIL)
	@$(call must_fail,$(MAKE) --no-print-directory eco12-lef-diff ECO12_LEF=$(ECO_CASES)/pin_moved.lef,$(ECO_CASES)/lef12.log,LEF FAIL)
	@mkdir -p $(ECO_CASES)/patch
	@$(call must_fail,python3 scripts/eco_cones.py --routed $(BUILD)/rdu_part/final.v --new $(ECO_PART)/synth.v \
	  --top rdu_part --lef $(ECO_LEFS) --lib $(ECO_LIBS) --registers 'u_ingress.*' --work $(ECO_CASES)/patch \
	  --tcl $(ECO_CASES)/patch/patch.tcl --report $(ECO_CASES)/patch/patch.txt,$(ECO_CASES)/patch.log,change but are not listed)

# SPARES
# Release 1.2's spares by set, type and place at each level, for a later metal fix, and the check that every
# logic cell and control register has a set within the level's distances. The settings are read from the
# level's flow settings, so the check holds the layout to what placed it.
spare_setting = $(shell sed -n 's/^set spare_$(2) *\([0-9.]*\).*/\1/p' flow/$(1)/spares.tcl)
spare_prefixes = $(shell sed -n '/^set spare_control_prefixes {/,/^}/p' flow/$(1)/spares.tcl | grep -v '[{}]')
SPARE_MIX := $(shell sed -n '/^set spare_mix {/,/^}/p' flow/spares.tcl | grep -v '[{}]' | awk '{printf "%s%s=%s", sep, $$1, $$3; sep=","}')
SPARE_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)

# $(call spare_check,LEVEL,DEF,CSV)
spare_check = python3 scripts/spare_list.py --def $(2) --design $(1) --lef $(SPARE_LEFS) --lib $(SPARE_LIBS) \
  --core-distance $(call spare_setting,$(1),core_distance) --control-distance $(call spare_setting,$(1),control_distance) \
  --control-prefixes $(call spare_prefixes,$(1)) --mix $(SPARE_MIX) --csv $(3)

.PHONY: spares check-bad-spares
$(BUILD)/rdu_part_eco12/spares.csv $(BUILD)/twill_rdu_eco12/spares.csv: $(BUILD)/%_eco12/spares.csv: \
    $(BUILD)/%_eco12/final.def scripts/spare_list.py flow/spares.tcl flow/%/spares.tcl
	@$(call spare_check,$*,$<,$@.new) > $(@:.csv=.txt) || { cat $(@:.csv=.txt); rm -f $@.new; exit 1; }
	@mv $@.new $@

spares: $(BUILD)/rdu_part_eco12/spares.csv $(BUILD)/twill_rdu_eco12/spares.csv
	@cat $(BUILD)/rdu_part_eco12/spares.txt $(BUILD)/twill_rdu_eco12/spares.txt

# The check must fail on a layout with one set taken out, and on release 1.1's, which has none.
check-bad-spares: $(ECO_PART_eco12)/final.def $(ECO_PART)/final.def scripts/spare_list.py
	@mkdir -p $(ECO_CASES)
	@sed -E '/^ *- spare_23_[a-z0-9_]+ [A-Za-z0-9]+_ASAP7_75t_R /d' $(ECO_PART_eco12)/final.def > $(ECO_CASES)/no_set_23.def
	@$(call must_fail,$(call spare_check,rdu_part,$(ECO_CASES)/no_set_23.def,$(ECO_CASES)/no_set_23.csv),$(ECO_CASES)/spares_set.log,SPARES FAIL)
	@$(call must_fail,$(call spare_check,rdu_part,$(ECO_PART)/final.def,$(ECO_CASES)/none.csv),$(ECO_CASES)/spares_none.log,SPARES FAIL)

# PICTURES
# Each level's GDS of release 1.2 with its spare sets marked.
IMAGE_SIZE_rdu_part := 800 506
IMAGE_SIZE_twill_rdu := 600 737
doc/images/rdu_part_spares.png doc/images/twill_rdu_spares.png: doc/images/%_spares.png: $(BUILD)/%_eco12/final.gds \
    $(BUILD)/%_eco12/spares.csv scripts/spares_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spares_image.py -rd gds_file=$< -rd spares_csv=$(BUILD)/$*_eco12/spares.csv \
	  -rd image_file=$@ -rd width=$(word 1,$(IMAGE_SIZE_$*)) -rd height=$(word 2,$(IMAGE_SIZE_$*))
images: doc/images/rdu_part_spares.png doc/images/twill_rdu_spares.png

# RELEASE 1.1'S EGRESS FAULT
# The bench of release 1.2 on release 1.1's RTL: the back-pressure run must fail on the channel order.
FAULT_BENCH := $(BUILD)/checks/cases/eco/fault_1_1
.PHONY: check-fault-1.1
check-fault-1.1: source-eco source-eco12
	@mkdir -p $(FAULT_BENCH)
	@verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module twill_rdu_tb -Mdir $(FAULT_BENCH) -o twill_rdu_tb \
	  $$(ls $(ECO_SOURCE_eco)/rtl/*.sv $(ECO_SOURCE_eco)/macros/*.sv | LC_ALL=C sort) \
	  $(ECO_SOURCE_eco12)/tb/icg_cell.sv $(addprefix $(ECO_SOURCE_eco12)/,$(BENCH_OWN)) > $(FAULT_BENCH)/build.log 2>&1 \
	  || { tail -5 $(FAULT_BENCH)/build.log; exit 1; }
	@$(call must_fail,$(FAULT_BENCH)/twill_rdu_tb +test=egress_backpressure +seed=1 +period_ns=1.111 \
	  > $(FAULT_BENCH)/sim.log 2>&1; cat $(FAULT_BENCH)/sim.log; \
	  grep -v '^- ' $(FAULT_BENCH)/sim.log | tail -n 1 | grep -qx 'BENCH PASS',$(FAULT_BENCH)/run.log,BENCH FAIL egress_backpressure.*leaves ahead)

# RELEASE 1.3
# Release 1.3 is signed off on release 1.2's layouts, which holds only while its RTL and macro models are
# release 1.2's.
.PHONY: eco13-source eco13-rtl-diff check-bad-eco13 model-eco13 check-hold-mutant
eco13-source: source-eco13
eco13-rtl-diff: source-eco12 source-eco13
	@diff -r $(ECO_SOURCE_eco12)/rtl $(ECO_SOURCE_eco13)/rtl > $(BUILD)/eco13/rtl.diff \
	  && diff -r $(ECO_SOURCE_eco12)/macros $(ECO_SOURCE_eco13)/macros >> $(BUILD)/eco13/rtl.diff \
	  || { echo "RTL FAIL: release 1.3's RTL or macro models differ from release 1.2's"; head $(BUILD)/eco13/rtl.diff; exit 1; }
	@echo "RTL PASS: release 1.3's RTL and macro models equal release 1.2's, so release 1.2's layouts stand"
# The check must fail on a copy of release 1.3's sources with one RTL line changed.
check-bad-eco13: source-eco13
	@rm -rf $(ECO_CASES)/source13 && mkdir -p $(ECO_CASES)/source13
	@cp -r $(ECO_SOURCE_eco13)/rtl $(ECO_SOURCE_eco13)/macros $(ECO_CASES)/source13/
	@sed -i 's/reject_valid <= disabled || reserved/reject_valid <= reserved/' $(ECO_CASES)/source13/rtl/rdu_config.sv
	@grep -q 'reject_valid <= reserved' $(ECO_CASES)/source13/rtl/rdu_config.sv \
	  || { echo "the case's RTL line was not found to change"; exit 1; }
	@$(call must_fail,$(MAKE) --no-print-directory eco13-rtl-diff ECO_SOURCE_eco13=$(ECO_CASES)/source13,$(ECO_CASES)/rtl13.log,RTL FAIL)
model-eco13: source-eco13
	$(MAKE) --no-print-directory -C $(ECO_SOURCE_eco13) -f model/model.mk model

# The aged-hold phase of run aging on a copy of release 1.3's RTL in which any registered pick of the held die
# clears the hold, not only a soft pick of its channel: it must fail on the buffer taken by the later die.
HOLD_MUTANT := $(BUILD)/checks/cases/eco/hold_mutant
check-hold-mutant: source-eco13
	@rm -rf $(HOLD_MUTANT)/rtl && mkdir -p $(HOLD_MUTANT) && cp -r $(ECO_SOURCE_eco13)/rtl $(HOLD_MUTANT)/
	@sed -i 's/assign hold_clear = pick_q && pick_soft && pick_channel == 1.(c) && /assign hold_clear = /' \
	  $(HOLD_MUTANT)/rtl/scheduler.sv
	@grep -q 'assign hold_clear = (|(hold\[c\]' $(HOLD_MUTANT)/rtl/scheduler.sv \
	  || { echo "HOLD MUTANT FAIL: the scheduler's hold clear was not found to mutate"; exit 1; }
	@verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module twill_rdu_tb -Mdir $(HOLD_MUTANT)/obj -o twill_rdu_tb \
	  $$(ls $(HOLD_MUTANT)/rtl/*.sv $(ECO_SOURCE_eco13)/macros/*.sv | LC_ALL=C sort) \
	  $(ECO_SOURCE_eco13)/tb/icg_cell.sv $(addprefix $(ECO_SOURCE_eco13)/,$(BENCH_OWN)) > $(HOLD_MUTANT)/build.log 2>&1 \
	  || { tail -5 $(HOLD_MUTANT)/build.log; exit 1; }
	@$(call must_fail,$(HOLD_MUTANT)/obj/twill_rdu_tb +test=aging +seed=1 +period_ns=1.111 \
	  > $(HOLD_MUTANT)/sim.log 2>&1; cat $(HOLD_MUTANT)/sim.log; \
	  grep -v '^- ' $(HOLD_MUTANT)/sim.log | tail -n 1 | grep -qx 'BENCH PASS',$(HOLD_MUTANT)/run.log,BENCH FAIL aging: aged hold: ch[0-9]* die 10 .*took the buffer held for die 3)
