# ECO STAGES OF RELEASE 1.1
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

$(ECO_PART)/synth.v: $(ECO_PART)/synth.stamp
	$(call eco_stage,$(ECO_PART),synth,$(ECO_PART_ENV) THREADS=$(THREADS) RTL_FILES="$(ECO_RTL)" $(GATESYN) tools/synth.tcl)

$(ECO_PART)/eco_route.odb: $(ECO_PART)/eco.stamp
	$(call eco_stage,$(ECO_PART),eco,$(ECO_PART_ENV) CORNERS="$(REPAIR_CORNERS)" START_DB=$(BUILD)/rdu_part/final.odb \
	  PATCH_TCL=$(ECO_PART)/patch/patch.tcl $(LAYPNR) flow/eco.tcl)

$(ECO_PART)/final.odb: $(ECO_PART)/eco_final.stamp
	$(call eco_stage,$(ECO_PART),final,$(ECO_PART_ENV) CORNERS="$(REPAIR_CORNERS)" $(LAYPNR) flow/eco_final.tcl)

$(ECO_TOP)/final.def: $(ECO_TOP)/top.stamp
	$(call eco_stage,$(ECO_TOP),top,START_DB=$(BUILD)/twill_rdu/final.odb RESULTS_DIR=$(ECO_TOP) $(LAYPNR) flow/eco_top.tcl)

# One session a corner, as for release 1.0's views.
ECO_VIEW_COMMAND = $(LAYPNR) flow/final_views.tcl
$(ECO_PART)/views/rdu_part.lef: $(ECO_PART)/views.stamp
	@mkdir -p $(@D)
	$(call eco_stage,$(ECO_PART),views_slow,$(ECO_PART_ENV) CORNERS=slow VIEW_SDC_FILE=$(VIEW_SDC_rdu_part) $(ECO_VIEW_COMMAND))
	$(call eco_stage,$(ECO_PART),views_typical,$(ECO_PART_ENV) CORNERS=typical VIEW_SDC_FILE=$(VIEW_SDC_rdu_part) $(ECO_VIEW_COMMAND))
	$(call eco_stage,$(ECO_PART),views_fast,$(ECO_PART_ENV) CORNERS=fast VIEW_SDC_FILE=$(VIEW_SDC_rdu_part) $(ECO_VIEW_COMMAND))

$(ECO_TOP)/views/twill_rdu.lef: $(ECO_TOP)/views.stamp
	@mkdir -p $(@D)
	$(call eco_stage,$(ECO_TOP),views_slow,$(ECO_TOP_ENV) BLOCK_LIBS=$(ECO_PART)/views/rdu_part_slow.lib CORNERS=slow VIEW_SDC_FILE=$(VIEW_SDC_twill_rdu) $(ECO_VIEW_COMMAND))
	$(call eco_stage,$(ECO_TOP),views_typical,$(ECO_TOP_ENV) BLOCK_LIBS=$(ECO_PART)/views/rdu_part_slow.lib CORNERS=typical VIEW_SDC_FILE=$(VIEW_SDC_twill_rdu) $(ECO_VIEW_COMMAND))
	$(call eco_stage,$(ECO_TOP),views_fast,$(ECO_TOP_ENV) BLOCK_LIBS=$(ECO_PART)/views/rdu_part_slow.lib CORNERS=fast VIEW_SDC_FILE=$(VIEW_SDC_twill_rdu) $(ECO_VIEW_COMMAND))
