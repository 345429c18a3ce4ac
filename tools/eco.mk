# ECO STAGES OF RELEASES 1.1 AND 1.2
# $(call eco_stage,FOLDER,STAGE,COMMAND)
define eco_stage
@echo "eco $(notdir $(1)) $(2)"
@mkdir -p $(1)/logs
@start=$$(date +%s); \
  if ! $(3) > $(1)/logs/$(2).log 2>&1; then \
    tail -20 $(1)/logs/$(2).log; echo "eco $(2) failed, see $(1)/logs/$(2).log"; exit 1; \
  fi; \
  echo "$(notdir $(1)) $(2) $$(( $$(date +%s) - start )) s" > $(1)/logs/$(2).time
@if grep -E '\[(WARNING|ERROR) ($(PNR_STOP_MESSAGES))\]' $(1)/logs/$(2).log; then \
  echo "$(notdir $(1)) $(2): the constraints name objects that do not exist"; exit 1; fi
endef

# One session a corner, as for release 1.0's views.
ECO_VIEW_COMMAND = $(LAYPNR) flow/final_views.tcl

# $(call eco_tool_stages,TAG)
define eco_tool_stages
$(BUILD)/rdu_part_$(1)/synth.v: $(BUILD)/rdu_part_$(1)/synth.stamp
	$$(call eco_stage,$(BUILD)/rdu_part_$(1),synth,$(ECO_PART_ENV_$(1)) THREADS=$$(THREADS) RTL_FILES="$(ECO_RTL_$(1))" $$(GATESYN) tools/synth.tcl)

$(BUILD)/rdu_part_$(1)/eco_route.odb: $(BUILD)/rdu_part_$(1)/eco.stamp
	$$(call eco_stage,$(BUILD)/rdu_part_$(1),eco,$(ECO_PART_ENV_$(1)) CORNERS="$$(REPAIR_CORNERS)" \
	  START_DB=$(ECO_BASE_PART_$(1))/final.odb PATCH_TCL=$(BUILD)/rdu_part_$(1)/patch/patch.tcl SPARES=$(ECO_SPARES_$(1)) \
	  $$(LAYPNR) flow/eco.tcl)

$(BUILD)/rdu_part_$(1)/final.odb: $(BUILD)/rdu_part_$(1)/eco_final.stamp
	$$(call eco_stage,$(BUILD)/rdu_part_$(1),final,$(ECO_PART_ENV_$(1)) CORNERS="$$(REPAIR_CORNERS)" $$(LAYPNR) flow/eco_final.tcl)

$(BUILD)/rdu_part_$(1)/views/rdu_part.lef: $(BUILD)/rdu_part_$(1)/views.stamp
	@mkdir -p $$(@D)
	$$(call eco_stage,$(BUILD)/rdu_part_$(1),views_slow,$(ECO_PART_ENV_$(1)) CORNERS=slow VIEW_SDC_FILE=$$(VIEW_SDC_rdu_part) $$(ECO_VIEW_COMMAND))
	$$(call eco_stage,$(BUILD)/rdu_part_$(1),views_typical,$(ECO_PART_ENV_$(1)) CORNERS=typical VIEW_SDC_FILE=$$(VIEW_SDC_rdu_part) $$(ECO_VIEW_COMMAND))
	$$(call eco_stage,$(BUILD)/rdu_part_$(1),views_fast,$(ECO_PART_ENV_$(1)) CORNERS=fast VIEW_SDC_FILE=$$(VIEW_SDC_rdu_part) $$(ECO_VIEW_COMMAND))

$(BUILD)/twill_rdu_$(1)/views/twill_rdu.lef: $(BUILD)/twill_rdu_$(1)/views.stamp
	@mkdir -p $$(@D)
	$$(call eco_stage,$(BUILD)/twill_rdu_$(1),views_slow,$(ECO_TOP_ENV_$(1)) BLOCK_LIBS=$(BUILD)/rdu_part_$(1)/views/rdu_part_slow.lib CORNERS=slow VIEW_SDC_FILE=$$(VIEW_SDC_twill_rdu) $$(ECO_VIEW_COMMAND))
	$$(call eco_stage,$(BUILD)/twill_rdu_$(1),views_typical,$(ECO_TOP_ENV_$(1)) BLOCK_LIBS=$(BUILD)/rdu_part_$(1)/views/rdu_part_slow.lib CORNERS=typical VIEW_SDC_FILE=$$(VIEW_SDC_twill_rdu) $$(ECO_VIEW_COMMAND))
	$$(call eco_stage,$(BUILD)/twill_rdu_$(1),views_fast,$(ECO_TOP_ENV_$(1)) BLOCK_LIBS=$(BUILD)/rdu_part_$(1)/views/rdu_part_slow.lib CORNERS=fast VIEW_SDC_FILE=$$(VIEW_SDC_twill_rdu) $$(ECO_VIEW_COMMAND))
endef

$(foreach release,$(ECO_RELEASES),$(eval $(call eco_tool_stages,$(release))))

# Release 1.1's top: release 1.0's database written again as the top's own DEF.
$(ECO_TOP_eco)/final.def: $(ECO_TOP_eco)/top.stamp
	$(call eco_stage,$(ECO_TOP_eco),top,START_DB=$(BUILD)/twill_rdu/final.odb RESULTS_DIR=$(ECO_TOP_eco) $(LAYPNR) flow/eco_top.tcl)

# Release 1.2's top: spares and their tie nets in release 1.1's routed top, with no patch.
$(ECO_TOP_eco12)/eco_route.odb: $(ECO_TOP_eco12)/eco.stamp
	$(call eco_stage,$(ECO_TOP_eco12),eco,$(ECO_TOP_ENV_eco12) BLOCK_LIBS=$(ECO_PART_eco12)/views/rdu_part_slow.lib \
	  CORNERS="$(REPAIR_CORNERS)" START_DB=$(ECO_TOP_eco)/final.odb PATCH_TCL= SPARES=1 $(LAYPNR) flow/eco.tcl)

$(ECO_TOP_eco12)/final.odb: $(ECO_TOP_eco12)/eco_final.stamp
	$(call eco_stage,$(ECO_TOP_eco12),final,$(ECO_TOP_ENV_eco12) BLOCK_LIBS=$(ECO_PART_eco12)/views/rdu_part_slow.lib \
	  CORNERS="$(REPAIR_CORNERS)" $(LAYPNR) flow/eco_final.tcl)
