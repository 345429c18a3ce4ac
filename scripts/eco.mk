# RELEASE 1.1 ECO
# Release 1.0 stays buildable as it was signed off. Release 1.1 is an ECO on its routed partition: the
# patch in eco/ is applied to a copy of the sources, the patched RTL is synthesized, the changed registers'
# cones are carried into the routed database, and the top takes the patched partition as it stands.
ECO_PATCH := eco/release_1_1.patch
ECO_SOURCE := $(BUILD)/eco/source
ECO_PART := $(BUILD)/rdu_part_eco
ECO_TOP := $(BUILD)/twill_rdu_eco
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL_rdu_part))
ECO_TOP_RTL := $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/twill_rdu.json"))["files"]))'))

# Registers whose next state the change moves. The patch tool stops with an error when any other
# register differs, scan outputs aside.
ECO_REGISTERS := u_ingress.word_retry_step* u_ingress.context_soft* u_scheduler.g_die*.u_slots.soft_kind*

ECO_PART_ENV := DESIGN=rdu_part RESULTS_DIR=$(ECO_PART) SDC_FILE=$(SDC_rdu_part) \
  KIT_MACROS="$(KIT_MACROS_rdu_part)" BLACKBOXES= BLOCK_LEFS= BLOCK_LIBS=
ECO_TOP_ENV = DESIGN=twill_rdu RESULTS_DIR=$(ECO_TOP) SDC_FILE=$(SDC_twill_rdu) \
  KIT_MACROS="$(KIT_MACROS_twill_rdu)" BLACKBOXES="$(BLACKBOXES_twill_rdu)" BLOCK_LEFS="$(BLOCK_LEFS_twill_rdu)"

.PHONY: eco-source eco-rdu_part eco-twill_rdu eco eco-lef-diff

# PATCHED SOURCES
ECO_SOURCE_INPUTS := $(wildcard rtl/*.sv macros/*.sv model/*.sv model/*.mk model/murphi/*.m tb/*.sv tb/*.f tb/*.mk \
  doc/interface.rst)

$(ECO_SOURCE)/applied: $(ECO_PATCH) $(ECO_SOURCE_INPUTS)
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl macros model tb doc $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	@touch $@

$(ECO_RTL) $(filter-out $(ECO_RTL),$(ECO_TOP_RTL)): $(ECO_SOURCE)/applied ;

eco-source: $(ECO_SOURCE)/applied

# STAMPS
$(ECO_PART)/synth.stamp: $(ECO_RTL) $(SDC_SOURCES) $(SDC_rdu_part) tools/synth.tcl FORCE
	$(update_stamp)
$(ECO_PART)/eco.stamp: $(BUILD)/rdu_part/final.odb $(ECO_PART)/patch/patch.tcl flow/common.tcl flow/rdu_part/config.tcl \
    flow/checks.tcl flow/eco.tcl $(SDC_SOURCES) FORCE
	$(update_stamp)
$(ECO_PART)/eco_final.stamp: $(ECO_PART)/eco_route.odb flow/common.tcl flow/rdu_part/config.tcl flow/checks.tcl \
    flow/eco_final.tcl $(SDC_SOURCES) FORCE
	$(update_stamp)
$(ECO_PART)/views.stamp: $(ECO_PART)/final.odb $(ECO_PART)/final.spef flow/common.tcl flow/final_views.tcl \
    $(SDC_SOURCES) FORCE
	$(update_stamp)
$(ECO_TOP)/top.stamp: $(BUILD)/twill_rdu/final.odb flow/eco_top.tcl FORCE
	$(update_stamp)
$(ECO_TOP)/views.stamp: $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(ECO_PART)/views/rdu_part.lef flow/common.tcl \
    flow/final_views.tcl $(SDC_SOURCES) FORCE
	$(update_stamp)

# PATCH
ECO_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(KIT_MACROS_rdu_part),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_LIBS := $(foreach vt,$(VT_LIST),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))

$(ECO_PART)/patch/patch.tcl: $(BUILD)/rdu_part/final.v $(ECO_PART)/synth.v \
    scripts/eco_cones.py scripts/netlist.py
	@mkdir -p $(@D)
	@echo "eco patch"
	@python3 scripts/eco_cones.py --routed $(BUILD)/rdu_part/final.v --new $(ECO_PART)/synth.v \
	  --top rdu_part --lef $(ECO_LEFS) --lib $(ECO_LIBS) \
	  --registers $(ECO_REGISTERS) --work $(@D) --tcl $@ --report $(@D)/patch.txt > $(@D)/patch.log 2>&1 \
	  || { tail -5 $(@D)/patch.log; rm -f $@; exit 1; }
	@cat $(@D)/patch.log

$(ECO_PART)/final.def $(ECO_PART)/final.v $(ECO_PART)/final.spef: $(ECO_PART)/final.odb ;
$(ECO_PART)/views/rdu_part_slow.lib $(ECO_PART)/views/rdu_part_typical.lib $(ECO_PART)/views/rdu_part_fast.lib \
  $(ECO_PART)/views/clock_latency.tcl: $(ECO_PART)/views/rdu_part.lef ;
$(ECO_TOP)/views/twill_rdu_slow.lib $(ECO_TOP)/views/twill_rdu_typical.lib $(ECO_TOP)/views/twill_rdu_fast.lib: \
  $(ECO_TOP)/views/twill_rdu.lef ;

# GDS
ECO_PART_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_LEFS)
ECO_TOP_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(KIT_MACROS_twill_rdu),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS_twill_rdu)

# $(call eco_gds,DEF,GDS,LEFS,CELL_GDS,LOG)
eco_gds = klayout -zz -r scripts/def_to_gds.py -rd def_file=$(1) -rd gds_file=$(2) \
  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(3)" -rd cell_gds="$(4)" \
  -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(5) 2>&1 || { tail $(5); rm -f $(2); exit 1; }

$(ECO_PART)/final.gds: $(ECO_PART)/final.def scripts/def_to_gds.py
	@echo "eco rdu_part gds"
	@$(call eco_gds,$<,$@,$(ECO_PART_GDS_LEFS),$(CELL_GDS),$(ECO_PART)/logs/gds.log)

# The top's database is release 1.0's. Its GDS is merged again with the patched partition in every slot.
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_PART)/final.gds scripts/def_to_gds.py
	@mkdir -p $(ECO_TOP)/logs
	@echo "eco twill_rdu gds"
	@$(call eco_gds,$<,$@,$(ECO_TOP_GDS_LEFS),$(CELL_GDS) $(ECO_PART)/final.gds,$(ECO_TOP)/logs/gds.log)

$(addprefix $(ECO_TOP)/final.,odb v spef): $(ECO_TOP)/final.%: $(BUILD)/twill_rdu/final.%
	@mkdir -p $(@D)
	cp -p $< $@

# ABSTRACT
# The partition's pins and outline do not change, so its abstract must equal release 1.0's, with which the
# top was built.
# The top's floorplan read the placed abstract, which lacks only the implant layers of the clock tree's
# cells, so pins and size are compared with it outside the obstructions.
lef_without_obstructions = sed '/^ *OBS/,/^ *END/d' $(1)

ECO_LEF ?= $(ECO_PART)/views/rdu_part.lef

eco-lef-diff: $(ECO_LEF) $(BUILD)/rdu_part/views/rdu_part.lef $(BUILD)/rdu_part/3_place.lef
	@mkdir -p $(ECO_PART)/lef_diff
	@diff $(BUILD)/rdu_part/views/rdu_part.lef $(ECO_LEF) > $(ECO_PART)/lef_diff/final.diff \
	  || { echo "LEF FAIL: the patched abstract differs from release 1.0's"; head $(ECO_PART)/lef_diff/final.diff; exit 1; }
	@$(call lef_without_obstructions,$(BUILD)/rdu_part/3_place.lef) > $(ECO_PART)/lef_diff/placed_pins.lef
	@$(call lef_without_obstructions,$(ECO_LEF)) > $(ECO_PART)/lef_diff/eco_pins.lef
	@diff $(ECO_PART)/lef_diff/placed_pins.lef $(ECO_PART)/lef_diff/eco_pins.lef > $(ECO_PART)/lef_diff/placed.diff \
	  || { echo "LEF FAIL: pins or size differ from the abstract that the top was built with"; exit 1; }
	@echo "LEF PASS: $(ECO_LEF) equals release 1.0's final abstract, and its pins and size the placed one's"

eco-rdu_part: $(ECO_PART)/final.gds $(ECO_PART)/views/rdu_part.lef
eco-twill_rdu: $(ECO_TOP)/final.gds $(ECO_TOP)/final.v $(ECO_TOP)/views/twill_rdu.lef
eco: eco-rdu_part eco-twill_rdu eco-lef-diff

# FROZEN
# The except list of the partition's [frozen] table follows the ECO: it is written from the start and final
# DEF, and the configuration is committed with it.
.PHONY: eco-frozen
eco-frozen: $(BUILD)/rdu_part/final.def $(ECO_PART)/final.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(BUILD)/rdu_part/final.def $(ECO_PART)/final.def signoff/rdu_part-eco.toml

# PROTOCOL MODELS
# The models of release 1.1, run in the patched copy of the sources.
.PHONY: model-eco
model-eco: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f model/model.mk model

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
	@mkdir -p $(ECO_CASES)/patch
	@$(call must_fail,python3 scripts/eco_cones.py --routed $(BUILD)/rdu_part/final.v --new $(ECO_PART)/synth.v \
	  --top rdu_part --lef $(ECO_LEFS) --lib $(ECO_LIBS) --registers 'u_ingress.*' --work $(ECO_CASES)/patch \
	  --tcl $(ECO_CASES)/patch/patch.tcl --report $(ECO_CASES)/patch/patch.txt,$(ECO_CASES)/patch.log,change but are not listed)
