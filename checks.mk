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
	$(SIGNOFF) run signoff/$(1).toml --only lock,design,bench,mutants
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
	$(SIGNOFF) run signoff/$(1).toml --early $(2)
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

# One bench run in the four-state simulator: make sim RUN="+test=workload"
RUN ?= +test=workload
.PHONY: sim
sim:
	$(call bench_sim,$(RUN))

# Every level from the sources to GDS and hand-off views, the sign-off
# command on each, then the project's own checks on the frozen top and on the
# ECO top. Run it as make -k signoff, so that one level's failure does not stop
# the others.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and --release gives the
# release bars. Both levels are built before the tile's sign-off, because the
# tile's planted faults run own checks that read the top's layout too.
.PHONY: signoff signoff-crake_tile signoff-crake_oce signoff-crake_oce_eco own-checks-eco
signoff: signoff-crake_tile signoff-crake_oce signoff-crake_oce_eco own-checks own-checks-eco
signoff-crake_tile: crake_tile-gds crake_tile-views crake_tile-check crake_tile-image crake_oce-gds crake_oce-views
	$(SIGNOFF) run signoff/crake_tile.toml $(SIGNOFF_FLAGS)
signoff-crake_oce: crake_oce-gds crake_oce-views crake_oce-image | signoff-crake_tile
	$(SIGNOFF) run signoff/crake_oce.toml $(SIGNOFF_FLAGS)
signoff-crake_oce_eco: crake_oce_eco-gds crake_oce_eco-views crake_oce_eco-image crake_oce_eco-synth | signoff-crake_oce
	$(SIGNOFF) run signoff/crake_oce_eco.toml $(SIGNOFF_FLAGS)
own-checks-eco: crake_oce_eco-views | own-checks
	@$(MAKE) --no-print-directory own-checks OWN_LEVEL=crake_oce_eco
