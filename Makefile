BUILD := build
LEVELS := rdu_part twill_rdu
STAGES := synth floorplan pdn scan place

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := flow
# SLVT serves the clock trees alone: its cells are swapped in after the tree is balanced.
export VT_LIST := R L SL
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_SL

.PHONY: all ci ci-flow equivalence signoff images clean-flow FORCE
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

all: $(foreach level,$(LEVELS),place-$(level))

# DESIGNS
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

RTL_rdu_part ?= $(call design_files,rdu_part)
SDC_rdu_part ?= constraints/rdu_part_func.sdc
VIEW_SDC_rdu_part ?= constraints/rdu_part_views.sdc
KIT_MACROS_rdu_part := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
BLACKBOXES_rdu_part :=
BLOCK_LEFS_rdu_part :=
BLOCK_LIBS_rdu_part :=
BLOCK_GDS_rdu_part :=

RTL_twill_rdu ?= $(call design_files,twill_rdu)
SDC_twill_rdu ?= constraints/twill_rdu_func.sdc
VIEW_SDC_twill_rdu ?= constraints/twill_rdu_views.sdc
KIT_MACROS_twill_rdu := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram_256x64
BLACKBOXES_twill_rdu := rdu_part
BLOCK_LEFS_twill_rdu := $(BUILD)/rdu_part/3_place.lef
BLOCK_LIBS_twill_rdu := $(BUILD)/rdu_part/3_place_slow.lib

SDC_SOURCES := $(wildcard constraints/*.sdc constraints/*.tcl)

# Every tool run of a level sees the same description of it.
level_env = DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) \
  KIT_MACROS="$(KIT_MACROS_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
  BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))"

# STAMPS
# A stage runs again when the content of its inputs changes. Its stamp holds a hash of those files and of
# the settings above, and is rewritten only when the hash moves, so a file that is only touched rebuilds nothing.
STAMP_SETTINGS = $(VT_LIST) $(DONT_USE) $(call level_env,$*)

define update_stamp
@mkdir -p $(@D)/logs
@{ echo '$(STAMP_SETTINGS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

FLOW_COMMON := flow/common.tcl flow/$$*/config.tcl

$(BUILD)/%/synth.stamp: $$(RTL_$$*) $(SDC_SOURCES) $$(SDC_$$*) tools/synth.tcl $$(BLOCK_LIBS_$$*) FORCE
	$(update_stamp)
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v $(FLOW_COMMON) flow/%/floorplan.tcl $(SDC_SOURCES) $$(SDC_$$*) $$(BLOCK_LEFS_$$*) $$(BLOCK_LIBS_$$*) FORCE
	$(update_stamp)
$(BUILD)/%/pdn.stamp: $(BUILD)/%/2_floorplan.odb $(FLOW_COMMON) flow/sram_grid.tcl flow/%/pdn.tcl $$(wildcard flow/$$*/grid_edits.tcl) FORCE
	$(update_stamp)
$(BUILD)/%/scan.stamp: $(BUILD)/%/2_pdn.odb $(FLOW_COMMON) flow/scan.tcl flow/%/scan_swap.tcl FORCE
	$(update_stamp)
$(BUILD)/%/place.stamp: $(BUILD)/%/2_scan.odb $(FLOW_COMMON) flow/scan.tcl flow/checks.tcl flow/%/place.tcl $(SDC_SOURCES) $$(SDC_$$*) FORCE
	$(update_stamp)
$(BUILD)/%/views.stamp: $(BUILD)/%/3_place.odb flow/common.tcl flow/views.tcl $(SDC_SOURCES) FORCE
	$(update_stamp)
$(BUILD)/%/cts.stamp: $(BUILD)/%/3_place.odb $(FLOW_COMMON) flow/checks.tcl flow/clock.tcl flow/scan.tcl flow/%/cts.tcl $(SDC_SOURCES) $$(SDC_$$*) $$(FINAL_BLOCK_LIBS_$$*) $$(FINAL_BLOCK_CLOCK_$$*) FORCE
	$(update_stamp)
$(BUILD)/%/grt.stamp: $(BUILD)/%/4_cts.odb $(FLOW_COMMON) flow/checks.tcl flow/route_global.tcl \
    flow/place_spares.tcl flow/spares.tcl flow/%/spares.tcl $(SDC_SOURCES) $$(SDC_$$*) $$(FINAL_BLOCK_LIBS_$$*) FORCE
	$(update_stamp)
$(BUILD)/%/route.stamp: $(BUILD)/%/5_grt.odb $(FLOW_COMMON) flow/route.tcl FORCE
	$(update_stamp)
$(BUILD)/%/final.stamp: $(BUILD)/%/5_route.odb $(FLOW_COMMON) flow/checks.tcl flow/final.tcl $(SDC_SOURCES) $$(SDC_$$*) $$(FINAL_BLOCK_LIBS_$$*) FORCE
	$(update_stamp)
$(BUILD)/%/gds.stamp: $(BUILD)/%/final.def scripts/def_to_gds.py $$(BLOCK_GDS_$$*) FORCE
	$(update_stamp)
$(BUILD)/%/final_views.stamp: $(BUILD)/%/final.odb $(BUILD)/%/final.spef flow/common.tcl flow/final_views.tcl $(SDC_SOURCES) $$(FINAL_BLOCK_LIBS_$$*) FORCE
	$(update_stamp)

FORCE:

# Files that a stage writes beside its database.
$(BUILD)/%/3_place.def $(BUILD)/%/3_place.v: $(BUILD)/%/3_place.odb ;
$(BUILD)/%/3_place_slow.lib: $(BUILD)/%/3_place.lef ;
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

# STAGES
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval pdn-$(level): $(BUILD)/$(level)/2_pdn.odb))
$(foreach level,$(LEVELS),$(eval scan-$(level): $(BUILD)/$(level)/2_scan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/3_place.odb))
views-rdu_part: $(BUILD)/rdu_part/3_place.lef
.PHONY: $(foreach stage,$(STAGES),$(addprefix $(stage)-,$(LEVELS))) views-rdu_part

# Clock tree to GDS and the final views. CI stops at placement.
LATE_STAGES := cts grt route final gds
$(foreach level,$(LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/4_cts.odb))
$(foreach level,$(LEVELS),$(eval grt-$(level): $(BUILD)/$(level)/5_grt.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/5_route.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): $(BUILD)/$(level)/final.odb))
$(foreach level,$(LEVELS),$(eval gds-$(level): $(BUILD)/$(level)/final.gds))
$(foreach level,$(LEVELS),$(eval final-views-$(level): $(BUILD)/$(level)/views/$(level).lef))
.PHONY: $(foreach stage,$(LATE_STAGES) final-views,$(addprefix $(stage)-,$(LEVELS)))

# Timing corners after placement: slow for setup, fast for hold.
REPAIR_CORNERS := slow fast

# From the clock tree on, the top times the partition by the views of its final layout. The LEF of the
# final layout equals that of the placed one, so the top's floorplan keeps the placed one.
FINAL_BLOCK_LIBS_rdu_part :=
FINAL_BLOCK_LIBS_twill_rdu := $(BUILD)/rdu_part/views/rdu_part_slow.lib
BLOCK_GDS_twill_rdu := $(BUILD)/rdu_part/final.gds
$(BUILD)/rdu_part/views/rdu_part_slow.lib $(BUILD)/rdu_part/views/clock_latency.tcl: $(BUILD)/rdu_part/views/rdu_part.lef ;
FINAL_BLOCK_CLOCK_twill_rdu := $(BUILD)/rdu_part/views/clock_latency.tcl

# The top places the partition as an abstract of its placed layout.
$(BUILD)/twill_rdu/synth.stamp $(BUILD)/twill_rdu/floorplan.stamp: $(BUILD)/rdu_part/3_place.lef

# CHECKS
.PHONY: $(addprefix check-floorplan-,$(LEVELS)) $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/3_place.def
	signoff run signoff/$*.toml --early $<

ci-flow: place-rdu_part check-floorplan-rdu_part
	@cat $(foreach stage,$(STAGES),$(wildcard $(BUILD)/rdu_part/logs/$(stage).time))

CI_CORES ?= 14

# CI places the partition only, so the top's early check reads its synthesized netlist.
ci: ci-flow equivalence early-rdu_part $(BUILD)/twill_rdu/synth.v
	signoff run signoff/twill_rdu.toml --early $(BUILD)/twill_rdu/synth.v
	signoff run signoff/rdu_part.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out $(BUILD)/signoff/ci_rdu_part
	signoff run signoff/twill_rdu.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out $(BUILD)/signoff/ci_twill_rdu

# GDS
# The SRAM models of the kit have no layout, so their cells stay empty in the GDS.
GDS_ALLOW_EMPTY := fakeram* fakeregfile*
CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(KIT_MACROS_$*),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS_$*)

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp
	@echo "$* gds"
	@start=$$(date +%s); \
	klayout -zz -r scripts/def_to_gds.py -rd def_file=$(BUILD)/$*/final.def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd cell_gds="$(CELL_GDS) $(BLOCK_GDS_$*)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  > $(BUILD)/$*/logs/gds.log 2>&1 || { tail $(BUILD)/$*/logs/gds.log; rm -f $@; exit 1; }; \
	echo "$* gds $$(( $$(date +%s) - start )) s" > $(BUILD)/$*/logs/gds.time

# SIGN-OFF
# make signoff builds both levels from synthesis to GDS and final views, runs the sign-off command on each
# level with the release bars, the partition first since the top reads its report, then the project's own
# checks on the final layouts. Each step runs even when one before it fails, and the target fails if any did.
OWN_CHECKS := check-scan check-four-state check-vt check-clock check-flat check-spares check-hold-mutant
SIGNOFF_CORES ?= 8
FINAL_CHECKS = CHECK_STAGE=final CHECK_BUILD=$(BUILD)/checks_final PARTITION_LEF=$(BUILD)/rdu_part/views/rdu_part.lef \
  TIMING_DIR=$(BUILD)/final_timing FOUR_STATE_NETLISTS="$(BUILD)/twill_rdu/final.v $(BUILD)/rdu_part/final.v"
RELEASE := gds-rdu_part final-views-rdu_part gds-twill_rdu final-views-twill_rdu

signoff: $(RELEASE)
	@status=0; \
	for config in signoff/rdu_part.toml signoff/twill_rdu.toml; do signoff run $$config --release -j $(SIGNOFF_CORES) || status=1; done; \
	rm -rf $(BUILD)/final_timing; \
	$(MAKE) --no-print-directory timing-inputs $(FINAL_CHECKS) > /dev/null || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(FINAL_CHECKS) || status=1; \
	done; \
	exit $$status

# PICTURES
images: doc/images/rdu_part_placed.png doc/images/twill_rdu_placed.png doc/images/rdu_part_routed.png \
  doc/images/twill_rdu_routed.png

IMAGE_RESOLUTION_rdu_part := 0.3
IMAGE_RESOLUTION_twill_rdu := 0.45

doc/images/%_placed.png: $(BUILD)/%/3_place.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$*) $(call level_env,$*) \
	  openroad -no_splash -exit flow/layout_image.tcl > $(BUILD)/$*/logs/image.log 2>&1

doc/images/%_routed.png: $(BUILD)/%/final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$*) $(call level_env,$*) \
	  openroad -no_splash -exit flow/layout_image.tcl > $(BUILD)/$*/logs/image_routed.log 2>&1

# Each level's GDS with its spare sets marked.
IMAGE_SIZE_rdu_part := 800 506
IMAGE_SIZE_twill_rdu := 600 737
doc/images/rdu_part_spares.png doc/images/twill_rdu_spares.png: doc/images/%_spares.png: $(BUILD)/%/final.gds \
    $(BUILD)/%/spares.csv scripts/spares_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spares_image.py -rd gds_file=$< -rd spares_csv=$(BUILD)/$*/spares.csv \
	  -rd image_file=$@ -rd width=$(word 1,$(IMAGE_SIZE_$*)) -rd height=$(word 2,$(IMAGE_SIZE_$*))
images: doc/images/rdu_part_spares.png doc/images/twill_rdu_spares.png

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

include tools/tools.mk
-include model/model.mk tb/bench.mk
include scripts/checks.mk
include scripts/handoff.mk
