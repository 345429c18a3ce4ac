# RELEASE
# make handoff writes both levels as the flow built them, with their final views and spare lists.
HANDOFF := $(BUILD)/handoff
LEVEL_DIR_rdu_part := $(BUILD)/rdu_part
LEVEL_DIR_twill_rdu := $(BUILD)/twill_rdu
HANDOFF_CONFIG_rdu_part := signoff/rdu_part.toml
HANDOFF_CONFIG_twill_rdu := signoff/twill_rdu.toml
HANDOFF_STAGES := 'gds/*=gds' 'lef/*=final_views' 'lib/*.lib=final_views' 'netlist/*=final' 'spef/*=final' \
  'spares/*=spare_list'
HANDOFF_SPARES := 1
HANDOFF_BLOCK_LIBS_rdu_part :=
HANDOFF_BLOCK_LIBS_twill_rdu := $(LEVEL_DIR_rdu_part)/views/rdu_part_slow.lib

HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff

# MODES
# The modes and constraint files that each level's sign-off configuration names.
signoff_modes = $(shell python3 scripts/handoff_sdc.py modes $(HANDOFF_CONFIG_$(1)))
signoff_mode_files = $(shell python3 scripts/handoff_sdc.py files $(HANDOFF_CONFIG_$(1)) $(2))
$(foreach level,$(LEVELS),$(eval HANDOFF_MODES_$(level) := $(call signoff_modes,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),\
  $(eval HANDOFF_SDC_$(level)_$(mode) := $(call signoff_mode_files,$(level),$(mode)))))

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
$(foreach level,$(LEVELS),$(if $(strip $(HANDOFF_MODES_$(level))),,$(error $(HANDOFF_CONFIG_$(level)) names no mode)))
endif

# COPIES
# The final views and databases go out as the flow wrote them.
define handoff_copy
HANDOFF_FILES += $(1)
$(1): $(2)
	@mkdir -p $$(@D)
	cp -p $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_copy,$(HANDOFF)/gds/$(level).gds,$(LEVEL_DIR_$(level))/final.gds)))
$(foreach level,$(LEVELS),$(eval $(call handoff_copy,$(HANDOFF)/lef/$(level).lef,$(LEVEL_DIR_$(level))/views/$(level).lef)))
$(foreach level,$(LEVELS),$(eval $(call handoff_copy,$(HANDOFF)/spef/$(level).spef,$(LEVEL_DIR_$(level))/final.spef)))
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF)/lib/$(level)_$(corner).lib,$(LEVEL_DIR_$(level))/views/$(level)_$(corner).lib))))
$(eval $(call handoff_copy,$(HANDOFF)/netlist/rdu_part.v,$(LEVEL_DIR_rdu_part)/final.v))
# The spares by set, type and place, for a fix in metal alone.
$(if $(HANDOFF_SPARES),$(foreach level,$(LEVELS),$(eval $(call handoff_copy,$(HANDOFF)/spares/$(level).csv,$(LEVEL_DIR_$(level))/spares.csv))))

# The final views write one Liberty file a corner beside the abstract.
$(foreach level,$(LEVELS),$(foreach corner,typical fast,\
  $(eval $(BUILD)/$(level)/views/$(level)_$(corner).lib: $(BUILD)/$(level)/views/$(level).lef ;)))
$(BUILD)/twill_rdu/views/twill_rdu_slow.lib: $(BUILD)/twill_rdu/views/twill_rdu.lef ;

HANDOFF_FILES += $(HANDOFF)/netlist/twill_rdu.v
$(HANDOFF)/netlist/twill_rdu.v: $(LEVEL_DIR_twill_rdu)/final.v
	@mkdir -p $(@D)
	@count=$$(grep -cE '^ *rdu_part +u_part[0-7] ' $<); \
	  [ $$count -eq 8 ] || { echo "$< instantiates rdu_part $$count times, not eight"; exit 1; }
	cp -p $< $@

# GDS SLOTS
# The top's GDS must hold the partition's own GDS in every slot, placed and mirrored as the top's DEF has it.
$(HANDOFF_WORK)/placement.tsv: $(HANDOFF)/gds/twill_rdu.gds $(HANDOFF)/gds/rdu_part.gds $(LEVEL_DIR_twill_rdu)/final.def \
    scripts/handoff_gds.py
	@mkdir -p $(@D)
	@klayout -zz -r scripts/handoff_gds.py -rd top_gds=$(HANDOFF)/gds/twill_rdu.gds -rd part_gds=$(HANDOFF)/gds/rdu_part.gds \
	  -rd top_def=$(LEVEL_DIR_twill_rdu)/final.def -rd cell_name=rdu_part -rd placement_file=$@ \
	  > $(HANDOFF_WORK)/gds.log 2>&1 || { tail -3 $(HANDOFF_WORK)/gds.log; rm -f $@; exit 1; }
	@grep -E '^GDS (PASS|FAIL)' $(HANDOFF_WORK)/gds.log

# CONSTRAINTS
# The timer writes each set of constraints as one plain SDC, in a session of one corner as sign-off reads it.
# Every port delay counts from the register nearest the mean clock arrival, and that register can change
# with the corner, so each corner has its own file.
HANDOFF_BLOCK_VIEWS_twill_rdu := $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL_DIR_rdu_part)/views/rdu_part_$(corner).lib)
HANDOFF_PARTITION_ARCS_twill_rdu = PART_SRAM_ARCS=$(HANDOFF_WORK)/sdc/rdu_part_views_$(1)_arcs.tsv PART_CELL=rdu_part

# $(call sdc_session,LEVEL,CORNER,SDC_FILES,ORDER,OUTPUT,OTHER_SETTINGS)
sdc_session = $(call level_env,$(1)) RESULTS_DIR=$(LEVEL_DIR_$(1)) BLOCK_LIBS="$(HANDOFF_BLOCK_LIBS_$(1))" CORNERS=$(2) MODE_SDC="$(3)" \
  SDC_ORDER=$(4) SDC_OUT=$(5) $(6) $(call check_timer,scripts/handoff_sdc.tcl,$(5:.sdc=.log)) \
  || { tail -5 $(5:.sdc=.log); exit 1; }; \
  if grep -E '\[(WARNING|ERROR) ($(PNR_STOP_MESSAGES))\]' $(5:.sdc=.log); then \
    echo "$(3): the constraints name objects that do not exist"; exit 1; fi

define handoff_mode_sdc
HANDOFF_FILES += $(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc
$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc: $(LEVEL_DIR_$(1))/final.odb $(LEVEL_DIR_$(1))/final.spef $(HANDOFF_BLOCK_VIEWS_$(1)) \
    $(HANDOFF_SDC_$(1)_$(2)) $(SDC_SOURCES) $(HANDOFF_CONFIG_$(1)) scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@echo "$(1) $(2) constraints at $(3)"
	@$$(call sdc_session,$(1),$(3),$(HANDOFF_SDC_$(1)_$(2)),signoff,$$@,PORT_LIST=$$(@:.sdc=.ports))
$(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	@python3 scripts/handoff_sdc.py finish $$< $$@ \
	  --note "$(1), mode $(2), $(3) corner: $(HANDOFF_SDC_$(1)_$(2)) as $(HANDOFF_CONFIG_$(1)) names them, read on the final layout."
endef

define handoff_view_sdc
HANDOFF_FILES += $(HANDOFF)/sdc/$(1)_views_$(2).sdc
$(HANDOFF_WORK)/sdc/$(1)_views_$(2).sdc: $(LEVEL_DIR_$(1))/final.odb $(LEVEL_DIR_$(1))/final.spef $(HANDOFF_BLOCK_VIEWS_$(1)) \
    $(VIEW_SDC_$(1)) $(SDC_SOURCES) scripts/handoff_sdc.tcl scripts/handoff_sram_arcs.tcl \
    $(if $(HANDOFF_PARTITION_ARCS_$(1)),$(HANDOFF_WORK)/sdc/rdu_part_views_$(2)_arcs.tsv)
	@mkdir -p $$(@D)
	@echo "$(1) view constraints at $(2)"
	@$$(call sdc_session,$(1),$(2),$(VIEW_SDC_$(1)),views,$$@,SRAM_ARCS=$$(@:.sdc=_arcs.tsv) $(call HANDOFF_PARTITION_ARCS_$(1),$(2)))
$(HANDOFF_WORK)/sdc/$(1)_views_$(2)_arcs.tsv: $(HANDOFF_WORK)/sdc/$(1)_views_$(2).sdc ;
$(HANDOFF)/sdc/$(1)_views_$(2).sdc: $(HANDOFF_WORK)/sdc/$(1)_views_$(2).sdc scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	@python3 scripts/handoff_sdc.py finish $$< $$@ \
	  --note "$(1), $(2) corner: $(VIEW_SDC_$(1)), from which the final views were written, read on the final layout."
endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_mode_sdc,$(level),$(mode),$(corner))))))
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_sdc,$(level),$(corner)))))

# SRAM ARCS
HANDOFF_FILES += $(HANDOFF)/lib/sram_arcs.txt
HANDOFF_ARC_TABLES := $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$(level)_views_$(corner)_arcs.tsv))
$(HANDOFF)/lib/sram_arcs.txt: $(HANDOFF_ARC_TABLES) scripts/handoff_tables.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_tables.py sram-arcs --output $@ $(HANDOFF_ARC_TABLES)

# PORT BUDGETS
# The clock and port delays of the partition's sign-off constraints, alone in one file for each mode and
# corner. They must also equal the port budgets of the partition's sign-off configuration.
define handoff_budgets
HANDOFF_FILES += $(HANDOFF)/budgets/rdu_part_$(1)_$(2).sdc
HANDOFF_CHECKS += $(HANDOFF_WORK)/budgets/rdu_part_$(1)_$(2).same
$(HANDOFF)/budgets/rdu_part_$(1)_$(2).sdc: $(HANDOFF_WORK)/sdc/rdu_part_$(1)_$(2).sdc scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	@python3 scripts/handoff_sdc.py budgets $$< $$@ \
	  --note "Port budgets of rdu_part, mode $(1), $(2) corner: the clock and port delays of $(HANDOFF_SDC_rdu_part_$(1)), read on the final layout."
$(HANDOFF_WORK)/budgets/rdu_part_$(1)_$(2).same: $(HANDOFF)/budgets/rdu_part_$(1)_$(2).sdc $(HANDOFF)/sdc/rdu_part_$(1)_$(2).sdc \
    $(HANDOFF_CONFIG_rdu_part) scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	@python3 scripts/handoff_sdc.py compare-signoff --config $(HANDOFF_CONFIG_rdu_part) --mode $(1) \
	  --ports $(HANDOFF_WORK)/sdc/rdu_part_$(1)_$(2).ports --sdc $$< --held $(HANDOFF)/sdc/rdu_part_$(1)_$(2).sdc \
	  --configured $$(@:.same=.configured) --constrained $$(@:.same=.constrained)
	@diff -u $$(@:.same=.configured) $$(@:.same=.constrained) > $$(@:.same=.diff) \
	  || { head -20 $$(@:.same=.diff); echo "$$<: other budgets than $(HANDOFF_CONFIG_rdu_part) gives"; exit 1; }
	@echo "$$<: the $$$$(grep -c . $$(@:.same=.configured)) port limits of $(HANDOFF_CONFIG_rdu_part)" | tee $$@
endef

$(foreach mode,$(HANDOFF_MODES_rdu_part),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_budgets,$(mode),$(corner)))))

# READ BACK
# Each file that goes out is read alone in a fresh session of its level and corner. What the timer then
# holds must equal what it held when the file was written: every statement of a constraint file, and for a
# budget file the clock and port delays of the partition's sign-off constraints.
# $(call handoff_readback,LEVEL,CORNER,FILE,WRITTEN,FILTER)
define handoff_readback
HANDOFF_CHECKS += $(HANDOFF_WORK)/readback/$(3:.sdc=.same)
$(HANDOFF_WORK)/readback/$(3): $(HANDOFF)/$(3) $(LEVEL_DIR_$(1))/final.odb $(LEVEL_DIR_$(1))/final.spef $(HANDOFF_BLOCK_VIEWS_$(1)) \
    scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@$$(call sdc_session,$(1),$(2),$(HANDOFF)/$(3),signoff,$$@)
$(HANDOFF_WORK)/readback/$(3:.sdc=.same): $(HANDOFF_WORK)/$(4) $(HANDOFF_WORK)/readback/$(3) scripts/handoff_sdc.py
	@python3 scripts/handoff_sdc.py statements $(5) $(HANDOFF_WORK)/$(4) > $$(@:.same=.written)
	@python3 scripts/handoff_sdc.py statements $(5) $(HANDOFF_WORK)/readback/$(3) > $$(@:.same=.read)
	@diff -u $$(@:.same=.written) $$(@:.same=.read) > $$(@:.same=.diff) \
	  || { head -20 $$(@:.same=.diff); echo "$(3), read alone, differs from what it was written from"; exit 1; }
	@echo "$(3) read alone: the same $$$$(grep -c . $$(@:.same=.read)) $(if $(5),clock and port delays as the sign-off constraints,statements as when it was written)" | tee $$@
endef

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach mode,$(HANDOFF_MODES_$(level)),$(eval $(call handoff_readback,$(level),$(corner),sdc/$(level)_$(mode)_$(corner).sdc,sdc/$(level)_$(mode)_$(corner).sdc,))) \
  $(eval $(call handoff_readback,$(level),$(corner),sdc/$(level)_views_$(corner).sdc,sdc/$(level)_views_$(corner).sdc,))))
$(foreach mode,$(HANDOFF_MODES_rdu_part),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_readback,rdu_part,$(corner),budgets/rdu_part_$(mode)_$(corner).sdc,sdc/rdu_part_$(mode)_$(corner).sdc,--budgets))))

# FLAT TIMING
# Both levels flat, on the netlists and parasitics that go out, with the top's sign-off constraints. Every
# partition copy takes the partition's parasitics.
HANDOFF_FLAT_INPUTS := $(HANDOFF)/netlist/twill_rdu.v $(HANDOFF)/netlist/rdu_part.v $(HANDOFF)/spef/twill_rdu.spef \
  $(HANDOFF)/spef/rdu_part.spef $(LEVEL_DIR_twill_rdu)/final.def $(LEVEL_DIR_rdu_part)/final.def
HANDOFF_FLAT_FILES := PART_NETLIST=$(HANDOFF)/netlist/rdu_part.v TOP_SPEF=$(HANDOFF)/spef/twill_rdu.spef \
  PART_SPEF=$(HANDOFF)/spef/rdu_part.spef TOP_DEF=$(LEVEL_DIR_twill_rdu)/final.def PART_DEF=$(LEVEL_DIR_rdu_part)/final.def

define handoff_flat
HANDOFF_FLAT_TABLES += $(HANDOFF_WORK)/flat/$(1)_$(2).tsv
$(HANDOFF_WORK)/flat/$(1)_$(2).tsv: $(HANDOFF_FLAT_INPUTS) $(HANDOFF_SDC_twill_rdu_$(1)) $(SDC_SOURCES) $(HANDOFF_CONFIG_twill_rdu) \
    scripts/flat_design.tcl scripts/handoff_flat.tcl
	@mkdir -p $$(@D) $(HANDOFF)/timing
	@echo "flat timing, $(1) at $(2)"
	@$$(call timing_env,$(HANDOFF)/netlist/twill_rdu.v,$(HANDOFF)/timing,$(HANDOFF_FLAT_FILES)) TIMING_MODE=$(1) \
	  TIMING_CORNER=$(2) MODE_SDC="$(HANDOFF_SDC_twill_rdu_$(1))" TABLE_FILE=$$@ \
	  $$(call check_timer,scripts/handoff_flat.tcl,$$(@:.tsv=.log)) || { tail -5 $$(@:.tsv=.log); rm -f $$@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES_twill_rdu),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_flat,$(mode),$(corner)))))

HANDOFF_FILES += $(HANDOFF)/timing/flat_timing.txt $(HANDOFF)/budgets/slots.txt
$(HANDOFF)/timing/flat_timing.txt $(HANDOFF)/budgets/slots.txt &: $(HANDOFF_FLAT_TABLES) $(HANDOFF_WORK)/placement.tsv \
    scripts/handoff_tables.py
	@python3 scripts/handoff_tables.py flat --tables $(HANDOFF_WORK)/flat --modes "$(HANDOFF_MODES_twill_rdu)" \
	  --corners "$(HANDOFF_CORNERS)" --placement $(HANDOFF_WORK)/placement.tsv \
	  --note "twill_rdu with rdu_part in its eight slots, on $(HANDOFF)/netlist and $(HANDOFF)/spef, with $(foreach mode,$(HANDOFF_MODES_twill_rdu),$(HANDOFF_SDC_twill_rdu_$(mode)))." \
	  --timing-out $(HANDOFF)/timing/flat_timing.txt --slots-out $(HANDOFF)/budgets/slots.txt

# MANIFEST
# Rewritten on every run, because it names the commit.
HANDOFF_STAGES += 'lib/sram_arcs.txt=handoff_sram_arcs' 'sdc/*=handoff_sdc' 'budgets/*.sdc=handoff_sdc' \
  'budgets/slots.txt=handoff_flat' 'timing/*=handoff_flat'

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	@python3 scripts/handoff_manifest.py --root $(HANDOFF) $(foreach level,$(LEVELS),--stamps $(level)=$(LEVEL_DIR_$(level))) --skip work \
	  $(addprefix --stage ,$(HANDOFF_STAGES)) --output $@

handoff: $(HANDOFF)/manifest.txt $(HANDOFF_CHECKS)
	@grep -E '^FLAT (PASS|FAIL)' $(HANDOFF)/timing/flat_timing.txt
	@grep -q '^FLAT PASS' $(HANDOFF)/timing/flat_timing.txt

# PICTURE
# The merged top as it streams out, with the partitions' own layout in every slot.
doc/images/twill_rdu_gds.png: $(HANDOFF)/gds/twill_rdu.gds scripts/handoff_image.py
	@mkdir -p $(HANDOFF_WORK)
	klayout -zz -r scripts/handoff_image.py -rd gds_file=$< -rd image_file=$@ -rd width=600 -rd height=737 \
	  > $(HANDOFF_WORK)/image.log 2>&1 || { tail -3 $(HANDOFF_WORK)/image.log; exit 1; }

images: doc/images/twill_rdu_gds.png

