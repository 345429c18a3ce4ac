THREADS := 8
comma := ,

GATESYN := gatesyn
LAYPNR := laypnr -threads $(THREADS) -no_splash -exit
EQCHECK := eqcheck

# Warnings of the layout tool that stop a stage: a constraint that names nothing, or an exception left
# with nothing to act on.
PNR_STOP_MESSAGES := STA-0138|STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-047[0-9]|STA-9730|STA-9736

# $(1) stage, $(2) command. The log goes to logs/STAGE.log and the wall time to logs/STAGE.time.
define run_stage
@echo "$* $(1)"
@start=$$(date +%s); \
  if ! $(call level_env,$*) $(2) > $(BUILD)/$*/logs/$(1).log 2>&1; then \
    tail -20 $(BUILD)/$*/logs/$(1).log; echo "$* $(1) failed, see $(BUILD)/$*/logs/$(1).log"; exit 1; \
  fi; \
  echo "$* $(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/$*/logs/$(1).time
@if grep -E '\[(WARNING|ERROR) ($(PNR_STOP_MESSAGES))\]' $(BUILD)/$*/logs/$(1).log; then \
  echo "$* $(1): the constraints name objects that do not exist"; exit 1; fi
endef

# SYNTHESIS
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call run_stage,synth,THREADS=$(THREADS) RTL_FILES="$(RTL_$*)" $(GATESYN) tools/synth.tcl)

# LAYOUT
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call run_stage,floorplan,$(LAYPNR) flow/$*/floorplan.tcl)

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/pdn.stamp
	$(call run_stage,pdn,$(LAYPNR) flow/$*/pdn.tcl)

$(BUILD)/%/2_scan.odb: $(BUILD)/%/scan.stamp
	$(call run_stage,scan,$(LAYPNR) flow/$*/scan_swap.tcl)

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.stamp
	$(call run_stage,place,$(LAYPNR) flow/$*/place.tcl)

$(BUILD)/%/3_place.lef: $(BUILD)/%/views.stamp
	$(call run_stage,views,VIEW_SDC_FILE=$(VIEW_SDC_$*) $(LAYPNR) flow/views.tcl)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.stamp
	$(call run_stage,cts,CORNERS="$(REPAIR_CORNERS)" BLOCK_LIBS="$(FINAL_BLOCK_LIBS_$*)" $(LAYPNR) flow/$*/cts.tcl)

$(BUILD)/%/5_grt.odb: $(BUILD)/%/grt.stamp
	$(call run_stage,grt,CORNERS="$(REPAIR_CORNERS)" BLOCK_LIBS="$(FINAL_BLOCK_LIBS_$*)" $(LAYPNR) flow/route_global.tcl)

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.stamp
	$(call run_stage,route,BLOCK_LIBS="$(FINAL_BLOCK_LIBS_$*)" $(LAYPNR) flow/route.tcl)

$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp
	$(call run_stage,final,CORNERS="$(REPAIR_CORNERS)" BLOCK_LIBS="$(FINAL_BLOCK_LIBS_$*)" $(LAYPNR) flow/final.tcl)

# One session a corner, so that each view holds its own corner's delays alone.
define final_views_recipe
@mkdir -p $(@D)
$(call run_stage,views_slow,CORNERS=slow $(FINAL_VIEW_ENV))
$(call run_stage,views_typical,CORNERS=typical $(FINAL_VIEW_ENV))
$(call run_stage,views_fast,CORNERS=fast $(FINAL_VIEW_ENV))
endef
FINAL_VIEW_ENV = VIEW_SDC_FILE=$(VIEW_SDC_$*) BLOCK_LIBS="$(FINAL_BLOCK_LIBS_$*)" $(LAYPNR) flow/final_views.tcl

$(BUILD)/rdu_part/views/rdu_part.lef: $(BUILD)/%/views/rdu_part.lef: $(BUILD)/%/final_views.stamp
	$(final_views_recipe)
$(BUILD)/twill_rdu/views/twill_rdu.lef: $(BUILD)/%/views/twill_rdu.lef: $(BUILD)/%/final_views.stamp
	$(final_views_recipe)

# CHECKS
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(BUILD)/%/3_place.odb
	@$(call level_env,$*) $(LAYPNR) scripts/check_floorplan.tcl > $(BUILD)/$*/logs/check_floorplan.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(BUILD)/$*/logs/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)|placed utilization|all checks' $(BUILD)/$*/logs/check_floorplan.log

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with its inputs one level down. scan_en is held low and the scan outputs, which the RTL ties low, are taken
# off both sides.
EQ_DIR = $(realpath $(BUILD))/rdu_part/eqcheck
EQ_LIBS = $(foreach vt,$(VT_LIST),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)) \
  $(foreach macro,$(KIT_MACROS_rdu_part),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

equivalence: $(BUILD)/rdu_part/3_place.v
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@start=$$(date +%s); \
	$(GATESYN) ref --top rdu_part $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --threads $(THREADS) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_rdu_part) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail $(EQ_DIR)/ref.log; exit 1; }; \
	python3 tools/drop_outputs.py $(BUILD)/rdu_part/3_place.v $(EQ_DIR)/in/net.v scan_out; \
	cp -r $(BUILD)/rdu_part/synth_stages $(EQ_DIR)/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rdu_part'"; \
	  echo "verilog_design2_top: 'rdu_part'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 300"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml; \
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -5 $(EQ_DIR)/run.log; \
	echo "rdu_part eqcheck $$(( $$(date +%s) - start )) s" > $(realpath $(BUILD))/rdu_part/logs/eqcheck.time; \
	if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved equivalent"; exit 1; fi

# FEED POINTS
# The partition's static drop is fed where the top's via stacks land on its M6 straps. The points replace
# the [power] table of signoff/rdu_part.toml.
feed-points: $(BUILD)/twill_rdu/2_pdn.odb
	@TOP_DB=$< $(LAYPNR) scripts/feed_points.tcl > $(BUILD)/rdu_part/logs/feed_points.log 2>&1 \
	  || { tail $(BUILD)/rdu_part/logs/feed_points.log; exit 1; }
	@sed -n '/^sources/,/^]/p' $(BUILD)/rdu_part/logs/feed_points.log > $(BUILD)/rdu_part/feed_points.toml
	@python3 scripts/splice_power.py signoff/rdu_part.toml $(BUILD)/rdu_part/feed_points.toml
	@grep '^FEED' $(BUILD)/rdu_part/logs/feed_points.log
.PHONY: feed-points
