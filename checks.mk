# Checks of the project and the landing checks

SIGNOFF = signoff

# Floorplan and scan targets of a placed or routed level
# $(call floorplan_check,LEVEL,CHECKPOINT)
define floorplan_check
.PHONY: $(1)-floorplan
$(1)-floorplan: $(2)
	@mkdir -p $(BUILD)/$(1)/checks
	@CHECK_DESIGN=$(1) CHECK_INPUT=$(2) $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/$(1)/checks/floorplan.log 2>&1; \
	    status=$$$$?; grep -E '^(floorplan:|FLOORPLAN)' $(BUILD)/$(1)/checks/floorplan.log; \
	    if [ $$$$status -ne 0 ]; then tail -20 $(BUILD)/$(1)/checks/floorplan.log; exit 1; fi
endef
$(eval $(call floorplan_check,crake_tile,$(TILE)/10_place_detail.odb))
$(eval $(call floorplan_check,crake_oce,$(OCE)/9_place_detail.odb))

# Sign-off of the sources: lock, design.json, bench and mutants of a level
# $(call function_signoff,LEVEL)
define function_signoff
.PHONY: $(1)-signoff-function
$(1)-signoff-function:
	$(SIGNOFF) run signoff/$(1)$(GRADE_SDC).toml --only lock,design,bench$(if $(GRADE_SDC),,$(comma)mutants)
endef
$(eval $(call function_signoff,crake_tile))
$(eval $(call function_signoff,crake_oce))
$(eval $(call function_signoff,crake_oce_eco))
crake_oce_eco-signoff-function: crake_oce_eco-rtl

# Early sign-off of constraints and taps on a level's placed DEF
# $(call early_signoff,LEVEL,DEF)
define early_signoff
.PHONY: $(1)-signoff-early
$(1)-signoff-early: $(2)
	$(SIGNOFF) run signoff/$(1)$(GRADE_SDC).toml --early $(2)
endef
$(eval $(call early_signoff,crake_tile,$(TILE)/10_place_detail.def))
$(eval $(call early_signoff,crake_oce,$(OCE)/9_place_detail.def))

# Model self-test
.PHONY: model-test
model-test:
	python3 tests/model/test_model.py

# Every landing
.PHONY: ci
ci: tools-present model-test
	$(MAKE) crake_tile-signoff-function
	$(MAKE) crake_oce-signoff-function
	$(MAKE) crake_oce_eco-signoff-function
	$(MAKE) crake_tile-ci crake_tile-floorplan crake_tile-signoff-early
	$(MAKE) crake_tile-views
	$(MAKE) crake_oce-place crake_oce-floorplan crake_oce-signoff-early
	$(MAKE) crake_oce_12tile-signoff-function
	$(MAKE) crake_oce_12tile-place crake_oce_12tile-floorplan crake_oce_12tile-signoff-early
	$(MAKE) GRADE=1200 grade-rtl
	$(MAKE) GRADE=1200 crake_tile-signoff-function crake_oce-signoff-function
	$(MAKE) GRADE=1200 crake_tile-ci crake_tile-floorplan crake_tile-signoff-early
	$(MAKE) GRADE=1200 crake_tile-views
	$(MAKE) GRADE=1200 crake_oce-place crake_oce-floorplan crake_oce-signoff-early

# One bench run in the four-state simulator: make sim RUN="+test=workload"
RUN ?= +test=workload
.PHONY: sim
sim: $(GRADE_RTL_READY)
	$(call bench_sim,$(RUN))

# Every level from the sources to GDS and hand-off views, the sign-off
# command on each, then the project's own checks on the tops. Run it as
# make -k signoff, so that one level's failure does not stop the others.
# The released grade signs off the tile, the frozen top, the ECO top and the
# twelve-tile top, with the own checks on all three tops, and then runs the
# same target with GRADE=1200, which signs off the 1.2 GHz grade's tile and
# top, with the own checks on that top.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and --release gives the
# release bars. Both levels are built before the tile's sign-off, because the
# tile's planted faults run own checks that read the top's layout too.
.PHONY: signoff signoff-crake_tile signoff-crake_oce signoff-crake_oce_eco own-checks-eco signoff-grade-1200
.PHONY: signoff-crake_oce_12tile own-checks-12tile
.PHONY: signoff-crake_tile_1200 signoff-crake_oce_1200
ifeq ($(GRADE),1067)
signoff: signoff-crake_tile signoff-crake_oce signoff-crake_oce_eco signoff-crake_oce_12tile own-checks own-checks-eco \
    own-checks-12tile signoff-grade-1200
signoff-crake_tile: crake_tile-gds crake_tile-views crake_tile-check crake_tile-image crake_oce-gds crake_oce-views
	$(SIGNOFF) run signoff/crake_tile.toml $(SIGNOFF_FLAGS)
signoff-crake_oce: crake_oce-gds crake_oce-views crake_oce-image | signoff-crake_tile
	$(SIGNOFF) run signoff/crake_oce.toml $(SIGNOFF_FLAGS)
signoff-crake_oce_eco: crake_oce_eco-gds crake_oce_eco-views crake_oce_eco-image crake_oce_eco-synth | signoff-crake_oce
	$(SIGNOFF) run signoff/crake_oce_eco.toml $(SIGNOFF_FLAGS)
own-checks-eco: crake_oce_eco-views | own-checks
	@$(MAKE) --no-print-directory own-checks OWN_LEVEL=crake_oce_eco
signoff-crake_oce_12tile: crake_oce_12tile-gds crake_oce_12tile-views crake_oce_12tile-image crake_oce_12tile-routed-image \
    crake_oce_12tile-synth | signoff-crake_oce_eco
	$(SIGNOFF) run signoff/crake_oce_12tile.toml $(SIGNOFF_FLAGS)
own-checks-12tile: crake_oce_12tile-views | own-checks-eco
	@$(MAKE) --no-print-directory own-checks OWN_LEVEL=crake_oce_12tile
# The 1.2 GHz grade after the released one: its SRAM shift faults read the
# frozen top's netlist as their bad input
signoff-grade-1200: | own-checks-12tile
	@$(MAKE) --no-print-directory GRADE=1200 signoff
else
signoff: signoff-crake_tile_1200 signoff-crake_oce_1200 own-checks
signoff-crake_tile_1200: crake_tile-gds crake_tile-views crake_tile-check crake_tile-image crake_oce-gds crake_oce-views
	$(SIGNOFF) run signoff/crake_tile_1200.toml $(SIGNOFF_FLAGS)
signoff-crake_oce_1200: crake_oce-gds crake_oce-views crake_oce-image crake_oce-routed-image crake_oce-reference | signoff-crake_tile_1200
	$(SIGNOFF) run signoff/crake_oce_1200.toml $(SIGNOFF_FLAGS)
endif

# Worst setup paths of one checkpoint by class, with its extraction where the
# stage wrote one: make LEVEL-paths STAGE=13_route_detail [MODE=shift]. Clocks
# are propagated from the level's clock tree stage on. MODE=flow reads the
# layout's own constraints, with scan_en free.
STAGE ?= 10_place_detail
MODE ?= func
# $(call paths_report,LEVEL,CLOCK_TREE_STAGE_NUMBER)
define paths_report
.PHONY: $(1)-paths
$(1)-paths:
	@mkdir -p $(BUILD)/$(1)/reports
	@$(call layout_env,$(1)) $$(if $$(filter-out flow,$$(MODE)),FLOW_SDC=$$($(1)_SDC_$$(MODE))) FLOW_CLOCK_TREE=$$$$([ $$(firstword $$(subst _, ,$$(STAGE))) -ge $(2) ] && echo 1 || echo 0) \
	    FLOW_INPUT=$(BUILD)/$(1)/$$(STAGE).odb FLOW_SPEF=$$(wildcard $(BUILD)/$(1)/$$(STAGE).spef) \
	    FLOW_OUTPUT=$(BUILD)/$(1)/reports/$$(STAGE)_$$(MODE) \
	    $(PNR_RUN) flow/report_paths.tcl > $(BUILD)/$(1)/reports/$$(STAGE)_$$(MODE).paths.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/reports/$$(STAGE)_$$(MODE).paths.log; exit 1; }
	@grep '^paths:' $(BUILD)/$(1)/reports/$$(STAGE)_$$(MODE).paths.log
	@head -25 $(BUILD)/$(1)/reports/$$(STAGE)_$$(MODE).classes.rpt
endef
$(eval $(call paths_report,crake_tile,11))
$(eval $(call paths_report,crake_oce,10))

# Buffers and inverters that the layout added to one checkpoint, by the class
# of the net they drive: make LEVEL-buffers STAGE=9_place_detail
# $(call buffers_report,LEVEL)
define buffers_report
.PHONY: $(1)-buffers
$(1)-buffers:
	@mkdir -p $(BUILD)/$(1)/reports
	@$(call layout_env,$(1)) FLOW_INPUT=$(BUILD)/$(1)/$$(STAGE).odb FLOW_OUTPUT=$(BUILD)/$(1)/reports/$$(STAGE) \
	    $(PNR_RUN) flow/report_buffers.tcl > $(BUILD)/$(1)/reports/$$(STAGE).buffers.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/reports/$$(STAGE).buffers.log; exit 1; }
	@grep '^buffers:' $(BUILD)/$(1)/reports/$$(STAGE).buffers.log
	@cat $(BUILD)/$(1)/reports/$$(STAGE).buffers.rpt
endef
$(eval $(call buffers_report,crake_oce))

# The twelve-tile derivative, at the released grade only
ifeq ($(GRADE),1067)
$(eval $(call floorplan_check,crake_oce_12tile,$(D12)/9_place_detail.odb))

# Lock, design and bench of the derivative's sources. Its mutant draws take
# over ten minutes, so they run in make signoff alone, which keeps CI near
# its twenty minutes.
.PHONY: crake_oce_12tile-signoff-function
crake_oce_12tile-signoff-function: crake_oce_12tile-rtl
	$(SIGNOFF) run signoff/crake_oce_12tile.toml --only lock,design,bench
$(eval $(call early_signoff,crake_oce_12tile,$(D12)/9_place_detail.def))
$(eval $(call paths_report,crake_oce_12tile,10))
$(eval $(call buffers_report,crake_oce_12tile))
endif

# Static IR drop of a routed level, by rail and layer, with a picture of each
# rail's drop at the cell rails: make LEVEL-ir. It takes each instance's power
# from the level's last sign-off run (build/signoff/NAME/power/), adds the
# SRAM power and feed points of the level's sign-off configuration, and gives
# a top's tiles their own level's power, as the sign-off's IR check does.
IR_SUPPLY_VOLTS = 0.7
# $(call ir_report,LEVEL,NAME,DEF,LEFS,TILE_NAME)
define ir_report
.PHONY: $(1)-ir
$(1)-ir:
	@rm -rf $(BUILD)/$(1)/reports/ir && mkdir -p $(BUILD)/$(1)/reports/ir
	@echo "report: $(2) static IR drop"
	@$$(PYTHON) scripts/ir_map.py inputs --config signoff/$(2).toml --power build/signoff/$(2)/power/instances.tsv \
	    $(if $(5),--block crake_tile=build/signoff/$(5)/report.json) --volts $(IR_SUPPLY_VOLTS) --output $(BUILD)/$(1)/reports/ir
	@FLOW_INPUT=$(3) FLOW_LEFS="$(4)" FLOW_IR=$(BUILD)/$(1)/reports/ir FLOW_NETS="VDD VSS" \
	    FLOW_SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) FLOW_PICTURE_LAYER=M1 \
	    $(VIEWER_RUN) flow/report_ir.tcl > $(BUILD)/$(1)/reports/ir/run.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/reports/ir/run.log; echo "IR REPORT FAIL"; exit 1; }
	@grep -E '^(ir:|Worstcase IR drop)' $(BUILD)/$(1)/reports/ir/run.log
	@$$(PYTHON) scripts/ir_map.py split --folder $(BUILD)/$(1)/reports/ir --level $(2) --volts $(IR_SUPPLY_VOLTS)
endef
$(eval $(call ir_report,crake_tile,crake_tile$(GRADE_SDC),$(TILE_FINAL)/crake_tile.def,,))
$(eval $(call ir_report,crake_oce,crake_oce$(GRADE_SDC),$(OCE_FINAL)/crake_oce.def,$(crake_oce_LEFS),crake_tile$(GRADE_SDC)))
ifeq ($(GRADE),1067)
$(eval $(call ir_report,crake_oce_eco,crake_oce_eco,$(ECO_FINAL)/crake_oce.def,$(crake_oce_LEFS),crake_tile))
$(eval $(call ir_report,crake_oce_12tile,crake_oce_12tile,$(D12_FINAL)/crake_oce_12tile.def,$(crake_oce_12tile_LEFS),crake_tile))
endif
