# Twelve-tile derivative: three row groups of four released tiles under a top
# of its own, crake_oce_12tile, at the released grade's 1.067 GHz
#
# The tile is the released crake_tile as its own level builds it: this level
# reads its views and GDS and hardens no tile of its own. The top's layout
# scripts are those of crake_oce, which take the number of tile rows from the
# netlist (flow/crake_oce_12tile/ sources them).

ifeq ($(GRADE),1067)
D12 = $(BUILD)/crake_oce_12tile
D12_PATCHES = eco/sram_shift_guard.patch eco/pose_write_ready.patch derivative/crake_oce_12tile.patch

# Copy rtl/, then apply the release's SRAM scan-shift guard, the pose store's
# write-ready mend, and the patch that names the top crake_oce_12tile with
# three row groups. The copy is the level's RTL, and its synthesis is the
# reference of the level's equivalence check.
D12_RTL = $(D12)/rtl
D12_RTL_SOURCES = $(patsubst rtl/%,$(D12_RTL)/%,$(sort $(wildcard rtl/*.v)))
$(eval $(call content_sum,$(D12)/rtl.sum,$(sort $(wildcard rtl/*.v)) $(D12_PATCHES),patch -p1))
$(D12_RTL)/.patched: $(D12)/rtl.sum
	@echo "derivative: copy the RTL and apply $(D12_PATCHES)"
	@rm -rf $(D12)/rtl.work && mkdir -p $(D12)/rtl.work
	@cp -r rtl $(D12)/rtl.work/
	@cd $(D12)/rtl.work && for patch in $(D12_PATCHES); do \
	    patch -s -p1 < $(CURDIR)/$$patch || exit 1; done
	@rm -rf $(D12_RTL) && mv $(D12)/rtl.work/rtl $(D12_RTL) && rmdir $(D12)/rtl.work
	@touch $@
$(D12_RTL_SOURCES): $(D12_RTL)/.patched ;

.PHONY: crake_oce_12tile-rtl
crake_oce_12tile-rtl: $(D12_RTL)/.patched

# The released tile's views, as the sixteen-tile top reads them
crake_oce_12tile_VIEWS_SS = $(crake_oce_VIEWS_SS)
crake_oce_12tile_VIEWS_FF = $(crake_oce_VIEWS_FF)
crake_oce_12tile_LEFS = $(crake_oce_LEFS)

crake_oce_12tile_SOURCES = $(filter-out $(D12_RTL)/crake_tile_%.v,$(D12_RTL_SOURCES))
crake_oce_12tile_BLACKBOXES = crake_tile
crake_oce_12tile_SYNTH_SDC = constraints/crake_oce_12tile_func.sdc
crake_oce_12tile_FLOW_SDC = constraints/crake_oce_12tile_clocks.sdc
crake_oce_12tile_SDC_FILES = constraints/crake_oce_12tile_clocks.sdc
crake_oce_12tile_SDC_func = constraints/crake_oce_12tile_func.sdc
crake_oce_12tile_SDC_shift = constraints/crake_oce_12tile_shift.sdc
crake_oce_12tile_DENSITY = 0.6
crake_oce_12tile_SETUP_MARGIN = 20

# Repair the functional paths again in the ECO stage with every coupling
# counted 2.5 times, as in the 1.2 GHz grade. The first routed derivative kept
# only 6.6 ps on the northern row's west box bus under the crosstalk bound.
crake_oce_12tile_SETUP_COUPLING = 2.5

# Repair hold there a second time with no coupling counted, as the crosstalk
# bound's hold at FF counts none. Placed without crosstalk cures, the west
# input in_valid reached the ingress over a bare wire whose early edge came
# 11.7 ps sooner without its neighbours' load, and held -1.2 ps at the bound
# (runs/twelve-tile-buffers-2.rst).
crake_oce_12tile_HOLD_COUPLING = 0

# Place without the crosstalk cures, which cut the nets into and over the SRAM
# banks and tiles into short pieces (runs/twelve-tile-buffers-2.rst)
crake_oce_12tile_PLACE_NOISE_CURES = 0

$(eval $(call synthesis,crake_oce_12tile))

# The layout starts from the copy without the write-ready mend, which a
# scripted stage then makes on the routed database as on the ECO top
D12_BASE = $(D12)/base
D12_BASE_PATCHES = eco/sram_shift_guard.patch derivative/crake_oce_12tile.patch
D12_BASE_RTL = $(D12_BASE)/rtl
D12_BASE_SOURCES = $(filter-out $(D12_BASE_RTL)/crake_tile_%.v,$(patsubst rtl/%,$(D12_BASE_RTL)/%,$(sort $(wildcard rtl/*.v))))
$(eval $(call content_sum,$(D12_BASE)/rtl.sum,$(sort $(wildcard rtl/*.v)) $(D12_BASE_PATCHES),patch -p1))
$(D12_BASE_RTL)/.patched: $(D12_BASE)/rtl.sum
	@echo "derivative: copy the RTL for the layout and apply $(D12_BASE_PATCHES)"
	@rm -rf $(D12_BASE)/rtl.work && mkdir -p $(D12_BASE)/rtl.work
	@cp -r rtl $(D12_BASE)/rtl.work/
	@cd $(D12_BASE)/rtl.work && for patch in $(D12_BASE_PATCHES); do \
	    patch -s -p1 < $(CURDIR)/$$patch || exit 1; done
	@rm -rf $(D12_BASE_RTL) && mv $(D12_BASE)/rtl.work/rtl $(D12_BASE_RTL) && rmdir $(D12_BASE)/rtl.work
	@touch $@
$(D12_BASE_SOURCES): $(D12_BASE_RTL)/.patched ;

$(eval $(call content_sum,$(D12_BASE)/synth.sum,$(D12_BASE_SOURCES) $(crake_oce_12tile_SYNTH_SDC) $(crake_oce_12tile_SDC_FILES) $(crake_oce_12tile_VIEWS_SS) tools/synth.tcl tools/tools.mk,SYNTH_TOP=crake_oce_12tile SYNTH_SDC=$(crake_oce_12tile_SYNTH_SDC) SYNTH_BLACKBOXES=$(crake_oce_12tile_BLACKBOXES) $(SYNTH_RUN)))
$(D12_BASE)/synth/crake_oce_12tile.v: $(D12_BASE)/synth.sum
	@echo "synthesis: crake_oce_12tile for the layout"
	@rm -rf $(D12_BASE)/synth
	@SYNTH_TOP=crake_oce_12tile SYNTH_OUT=$(D12_BASE)/synth SYNTH_SDC=$(crake_oce_12tile_SYNTH_SDC) \
	    SYNTH_SOURCES="$(D12_BASE_SOURCES)" SYNTH_VIEWS="$(crake_oce_12tile_VIEWS_SS)" SYNTH_BLACKBOXES="$(crake_oce_12tile_BLACKBOXES)" \
	    $(SYNTH_RUN) > $(D12_BASE)/synth.log 2>&1 || { tail -20 $(D12_BASE)/synth.log; exit 1; }; \
	    echo "synthesis: crake_oce_12tile for the layout took $$SECONDS s"
$(eval $(call layout_stage,crake_oce_12tile,2_floorplan,flow/floorplan.tcl,$(D12_BASE)/synth/crake_oce_12tile.v,flow/crake_oce_12tile/floorplan.tcl flow/crake_oce/floorplan.tcl flow/crake_oce/macros.tcl))
$(eval $(call layout_stage,crake_oce_12tile,3_pins,flow/pins.tcl,$(D12)/2_floorplan.odb,flow/crake_oce_12tile/pins.tcl flow/crake_oce/pins.tcl))
$(eval $(call layout_stage,crake_oce_12tile,4_grid,flow/grid.tcl,$(D12)/3_pins.odb,flow/crake_oce_12tile/grid.tcl flow/crake_oce/grid.tcl))
$(eval $(call layout_stage,crake_oce_12tile,5_scan_swap,flow/scan_swap.tcl,$(D12)/4_grid.odb,))
$(eval $(call layout_stage,crake_oce_12tile,6_place_first,flow/place_first.tcl,$(D12)/5_scan_swap.odb,))
$(eval $(call layout_stage,crake_oce_12tile,7_scan_stitch,flow/scan_stitch.tcl,$(D12)/6_place_first.odb,))
$(eval $(call layout_stage,crake_oce_12tile,8_place_timing,flow/place_timing.tcl,$(D12)/7_scan_stitch.odb,tools/hooks/noise_cures.tcl))
$(eval $(call layout_stage,crake_oce_12tile,9_place_detail,flow/place_detail.tcl,$(D12)/8_place_timing.odb,))
$(eval $(call placed_report,crake_oce_12tile,func,$(D12)/9_place_detail.odb))
$(eval $(call placed_report,crake_oce_12tile,shift,$(D12)/9_place_detail.odb))
$(eval $(call placed_check,crake_oce_12tile,func,$(D12)/9_place_detail.odb))
$(eval $(call placed_check,crake_oce_12tile,shift,$(D12)/9_place_detail.odb))

# Floorplan figures, paths between units and the bumps' feed points
$(eval $(call content_sum,$(D12)/reports/top.sum,$(D12)/9_place_detail.odb flow/crake_oce/report.tcl $(crake_oce_12tile_SDC_func) $(call layout_inputs,crake_oce_12tile),$(PNR_RUN)))
$(D12)/reports/floorplan.json: $(D12)/reports/top.sum
	@echo "report: crake_oce_12tile floorplan and unit paths"
	@$(call layout_env,crake_oce_12tile) FLOW_SDC=$(crake_oce_12tile_SDC_func) FLOW_REPORTS=$(D12)/reports FLOW_INPUT=$(D12)/9_place_detail.odb \
	    $(PNR_RUN) flow/crake_oce/report.tcl > $(D12)/reports/top.log 2>&1 || { tail -20 $(D12)/reports/top.log; exit 1; }
	@grep -E '^(place|report):' $(D12)/reports/top.log
	@cat $(D12)/reports/unit_paths.rpt

# Picture of the placed top
$(eval $(call content_sum,$(D12)/image.sum,$(D12)/9_place_detail.odb flow/crake_oce/image.tcl $(crake_oce_12tile_LEFS) tools/tools.mk,$(VIEWER_RUN)))
$(D12)/crake_oce_12tile.png: $(D12)/image.sum
	@echo "image: crake_oce_12tile"
	@FLOW_LEFS="$(crake_oce_12tile_LEFS)" FLOW_INPUT=$(D12)/9_place_detail.def FLOW_OUTPUT=$@ \
	    $(VIEWER_RUN) flow/crake_oce/image.tcl > $(D12)/image.log 2>&1 || { tail -20 $(D12)/image.log; exit 1; }

# Clock tree, repair, routing, ECO and fill
$(eval $(call layout_stage,crake_oce_12tile,10_cts,flow/cts.tcl,$(D12)/9_place_detail.odb,flow/crake_oce_12tile/cts.tcl flow/crake_oce/cts.tcl flow/crake_oce/clock_groups.tcl tools/hooks/clock_tree.tcl flow/stage_figures.tcl))
$(eval $(call layout_stage,crake_oce_12tile,11_repair_tree,flow/repair_tree.tcl,$(D12)/10_cts.odb,flow/stage_figures.tcl))
$(eval $(call layout_stage,crake_oce_12tile,12_route_global,flow/route_global.tcl,$(D12)/11_repair_tree.odb,flow/crake_oce_12tile/route.tcl flow/crake_oce/route.tcl flow/stage_figures.tcl))

# Give the stages that route in detail eight threads
D12_THREADS := $(THREADS)
THREADS := 8
$(eval $(call layout_stage,crake_oce_12tile,13_route_detail,flow/route_detail.tcl,$(D12)/12_route_global.odb,flow/stage_figures.tcl flow/extract.tcl))
$(eval $(call layout_stage,crake_oce_12tile,14_eco,flow/eco.tcl,$(D12)/13_route_detail.odb,flow/stage_figures.tcl flow/extract.tcl))
THREADS := $(D12_THREADS)
$(eval $(call layout_stage,crake_oce_12tile,15_fill,flow/fill.tcl,$(D12)/14_eco.odb,flow/stage_figures.tcl flow/extract.tcl))

# The pose store's write-ready mend, made by the ECO top's script
$(eval $(call layout_stage,crake_oce_12tile,16_pose,flow/crake_oce_eco/pose.tcl,$(D12)/15_fill.odb,flow/stage_figures.tcl flow/extract.tcl))

# Final database and DEF, with the hand-off netlist and each corner's parasitics
D12_FINAL = $(D12)/final
D12_VIEWS = $(D12)/views
$(eval $(call content_sum,$(D12_FINAL)/crake_oce_12tile.sum,$(D12)/16_pose.odb flow/write_final.tcl $(call layout_inputs,crake_oce_12tile),$(call layout_env,crake_oce_12tile) $(PNR_RUN)))
$(D12_FINAL)/crake_oce_12tile.odb: $(D12_FINAL)/crake_oce_12tile.sum
	@echo "layout: crake_oce_12tile final"
	@mkdir -p $(D12_VIEWS)
	@$(call layout_env,crake_oce_12tile) FLOW_INPUT=$(D12)/16_pose.odb FLOW_OUTPUT=$(D12_FINAL)/crake_oce_12tile FLOW_VIEWS=$(D12_VIEWS)/crake_oce_12tile \
	    $(PNR_RUN) flow/write_final.tcl > $(D12_FINAL)/crake_oce_12tile.log 2>&1 || { tail -20 $(D12_FINAL)/crake_oce_12tile.log; exit 1; }
$(D12_FINAL)/crake_oce_12tile.def $(D12_VIEWS)/crake_oce_12tile.v $(foreach corner,ss tt ff,$(D12_VIEWS)/crake_oce_12tile_$(corner).spef): $(D12_FINAL)/crake_oce_12tile.odb ;

# GDS: the final DEF with the cells' layouts and the tile's GDS merged in. The
# kit's SRAMs have no layout and stay empty cells.
D12_GDS_ENV = FLOW_LEFS="$(crake_oce_12tile_LEFS)" FLOW_GDS=$(OCE_TILE_FINAL)/crake_tile.gds FLOW_EMPTY_CELLS="fakeram_256x128 fakeram_256x64"
$(eval $(call content_sum,$(D12_FINAL)/gds.sum,$(D12_FINAL)/crake_oce_12tile.def $(OCE_TILE_FINAL)/crake_tile.gds $(crake_oce_12tile_LEFS) flow/write_gds.py tools/tools.mk,$(D12_GDS_ENV) $(GDS_RUN)))
$(D12_FINAL)/crake_oce_12tile.gds: $(D12_FINAL)/gds.sum
	@echo "gds: crake_oce_12tile"
	@$(D12_GDS_ENV) FLOW_INPUT=$(D12_FINAL)/crake_oce_12tile.def FLOW_OUTPUT=$@ \
	    $(GDS_RUN) flow/write_gds.py > $(D12_FINAL)/gds.log 2>&1 || { tail -20 $(D12_FINAL)/gds.log; exit 1; }

.PHONY: crake_oce_12tile-final crake_oce_12tile-gds
crake_oce_12tile-final: $(D12_FINAL)/crake_oce_12tile.odb
crake_oce_12tile-gds: $(D12_FINAL)/crake_oce_12tile.gds

# Hand-off views from the final database. The timing views read functional
# constraints without the input drivers, whose delay a timing model would
# count into every arc.
D12_MODEL_SDC = $(D12_VIEWS)/model
$(D12_MODEL_SDC)/crake_oce_12tile_clocks.sdc: $(crake_oce_12tile_SDC_FILES)
	@mkdir -p $(@D)
	@sed '/set_driving_cell/d' $< > $@
$(D12_MODEL_SDC)/crake_oce_12tile_func.sdc: $(crake_oce_12tile_SDC_func)
	@mkdir -p $(@D)
	@sed 's#$(crake_oce_12tile_SDC_FILES)#$(D12_MODEL_SDC)/crake_oce_12tile_clocks.sdc#' $< > $@
D12_VIEW_INPUTS = $(D12_FINAL)/crake_oce_12tile.odb $(call layout_inputs,crake_oce_12tile)

# Write each corner's timing view in a session of its own
define oce_timing_view
$(eval $(call content_sum,$(D12_VIEWS)/$(1).sum,flow/write_views.tcl $(D12_VIEWS)/crake_oce_12tile_$(1).spef $(D12_MODEL_SDC)/crake_oce_12tile_func.sdc $(D12_MODEL_SDC)/crake_oce_12tile_clocks.sdc $(D12_VIEW_INPUTS),$(PNR_RUN)))
$(D12_VIEWS)/crake_oce_12tile_$(1).lib: $(D12_VIEWS)/$(1).sum
	@echo "views: crake_oce_12tile $(1) timing"
	@$(call layout_env,crake_oce_12tile) FLOW_CORNERS=$(1) FLOW_SDC=$(D12_MODEL_SDC)/crake_oce_12tile_func.sdc \
	    FLOW_INPUT=$(D12_FINAL)/crake_oce_12tile.odb FLOW_SPEF=$(D12_VIEWS)/crake_oce_12tile_$(1).spef FLOW_OUTPUT=$$@ \
	    $(PNR_RUN) flow/write_views.tcl > $(D12_VIEWS)/$(1).log 2>&1 || { tail -20 $(D12_VIEWS)/$(1).log; exit 1; }
endef
$(eval $(call oce_timing_view,ss))
$(eval $(call oce_timing_view,ff))

# Shift-mode views on the tile's own shift views
$(eval $(call shift_timing_views,crake_oce_12tile,$(D12_FINAL)/crake_oce_12tile.odb,$(D12_VIEWS),$(crake_oce_12tile_SDC_shift),\
    $(OCE_TILE_VIEWS)/crake_tile_shift_ss.lib $(crake_oce_SRAM_LIBERTY),$(OCE_TILE_VIEWS)/crake_tile_shift_ff.lib $(crake_oce_SRAM_LIBERTY)))

# Abstract with every routing layer of the top blocked over the core, and the
# M9 supply pins
$(eval $(call content_sum,$(D12_VIEWS)/abstract.sum,flow/write_abstract.tcl $(D12_VIEW_INPUTS),$(PNR_RUN)))
$(D12_VIEWS)/crake_oce_12tile.lef: $(D12_VIEWS)/abstract.sum
	@echo "views: crake_oce_12tile abstract"
	@$(call layout_env,crake_oce_12tile) FLOW_BLOCKED_LAYERS="M1 M2 M3 M4 M5 M6 M7" \
	    FLOW_INPUT=$(D12_FINAL)/crake_oce_12tile.odb FLOW_OUTPUT=$@ \
	    $(PNR_RUN) flow/write_abstract.tcl > $(D12_VIEWS)/abstract.log 2>&1 || { tail -20 $(D12_VIEWS)/abstract.log; exit 1; }
$(eval $(call routing_abstract,crake_oce_12tile,$(D12_VIEWS)))

# Write each mode's constraints as the routed top reads them
define oce_mode_view
$(eval $(call content_sum,$(D12_VIEWS)/$(1).sum,flow/write_sdc.tcl $(crake_oce_12tile_SDC_$(1)) $(D12_VIEWS)/crake_oce_12tile_ss.spef $(D12_VIEW_INPUTS),$(PNR_RUN)))
$(D12_VIEWS)/crake_oce_12tile_$(1).sdc: $(D12_VIEWS)/$(1).sum
	@echo "views: crake_oce_12tile $(1) constraints"
	@$(call layout_env,crake_oce_12tile) FLOW_SDC=$(crake_oce_12tile_SDC_$(1)) FLOW_SPEF=$(D12_VIEWS)/crake_oce_12tile_ss.spef \
	    FLOW_INPUT=$(D12_FINAL)/crake_oce_12tile.odb FLOW_OUTPUT=$$@ \
	    $(PNR_RUN) flow/write_sdc.tcl > $(D12_VIEWS)/$(1).log 2>&1 || { tail -20 $(D12_VIEWS)/$(1).log; exit 1; }
endef
$(eval $(call oce_mode_view,func))
$(eval $(call oce_mode_view,shift))

# Scan chains as the final netlist holds them, the tiles' own chains taken in
D12_CHAINS_ENV = FLOW_BLOCK_CHAINS="crake_tile $(OCE_TILE_VIEWS)/crake_tile.chains"
$(eval $(call content_sum,$(D12_VIEWS)/chains.sum,flow/write_chains.tcl $(OCE_TILE_VIEWS)/crake_tile.chains $(D12_VIEW_INPUTS),$(D12_CHAINS_ENV) $(PNR_RUN)))
$(D12_VIEWS)/crake_oce_12tile.chains: $(D12_VIEWS)/chains.sum
	@echo "views: crake_oce_12tile scan chains"
	@$(call layout_env,crake_oce_12tile) $(D12_CHAINS_ENV) FLOW_INPUT=$(D12_FINAL)/crake_oce_12tile.odb FLOW_OUTPUT=$@ \
	    $(PNR_RUN) flow/write_chains.tcl > $(D12_VIEWS)/chains.log 2>&1 || { tail -20 $(D12_VIEWS)/chains.log; exit 1; }

.PHONY: crake_oce_12tile-views
crake_oce_12tile-views: $(D12_VIEWS)/crake_oce_12tile_ss.lib $(D12_VIEWS)/crake_oce_12tile_ff.lib $(D12_VIEWS)/crake_oce_12tile.lef \
    $(D12_VIEWS)/crake_oce_12tile_shift_ss.lib $(D12_VIEWS)/crake_oce_12tile_shift_ff.lib $(D12_VIEWS)/abstract/crake_oce_12tile.lef \
    $(D12_VIEWS)/crake_oce_12tile.v $(foreach corner,ss tt ff,$(D12_VIEWS)/crake_oce_12tile_$(corner).spef) \
    $(D12_VIEWS)/crake_oce_12tile_func.sdc $(D12_VIEWS)/crake_oce_12tile_shift.sdc $(D12_VIEWS)/crake_oce_12tile.chains \
    $(D12_FINAL)/crake_oce_12tile.gds

# Clock arrival at the top's registers, the SRAMs and the tile registers, on the
# final routes at each corner, typical too
D12_CLOCK_ENV = FLOW_CORNERS="ss tt ff" FLOW_VIEWS_TT="$(OCE_TILE_VIEWS)/crake_tile_tt.lib $(crake_oce_SRAM_LIBERTY)"
$(eval $(call content_sum,$(D12)/reports/clock.sum,flow/crake_oce/clock_report.tcl flow/crake_oce/clock_groups.tcl $(D12_VIEWS)/crake_oce_12tile_ss.spef $(OCE_TILE_VIEWS)/crake_tile_tt.lib $(D12_VIEW_INPUTS),$(D12_CLOCK_ENV) $(PNR_RUN)))
$(D12)/reports/clock_groups.rpt: $(D12)/reports/clock.sum
	@echo "report: crake_oce_12tile clock arrival by sink group"
	@$(call layout_env,crake_oce_12tile) $(D12_CLOCK_ENV) FLOW_SPEF=$(D12_VIEWS)/crake_oce_12tile_ss.spef FLOW_INPUT=$(D12_FINAL)/crake_oce_12tile.odb FLOW_OUTPUT=$@ \
	    $(PNR_RUN) flow/crake_oce/clock_report.tcl > $(D12)/reports/clock.log 2>&1 || { tail -20 $(D12)/reports/clock.log; exit 1; }
	@cat $@

# Picture of the routed top
$(eval $(call content_sum,$(D12)/routed_image.sum,$(D12_FINAL)/crake_oce_12tile.def flow/crake_oce/image.tcl $(crake_oce_12tile_LEFS) tools/tools.mk,$(VIEWER_RUN)))
$(D12)/crake_oce_12tile_routed.png: $(D12)/routed_image.sum
	@echo "image: crake_oce_12tile routed"
	@FLOW_LEFS="$(crake_oce_12tile_LEFS)" FLOW_INPUT=$(D12_FINAL)/crake_oce_12tile.def FLOW_OUTPUT=$@ \
	    $(VIEWER_RUN) flow/crake_oce/image.tcl > $(D12)/routed_image.log 2>&1 || { tail -20 $(D12)/routed_image.log; exit 1; }

.PHONY: crake_oce_12tile-clock crake_oce_12tile-routed-image
crake_oce_12tile-clock: $(D12)/reports/clock_groups.rpt
crake_oce_12tile-routed-image: $(D12)/crake_oce_12tile_routed.png

# Hold the routed top to the placement, constraint and chain checks
.PHONY: crake_oce_12tile-check-routed
crake_oce_12tile-check-routed: $(D12_FINAL)/crake_oce_12tile.odb
	@mkdir -p $(D12)/checks
	@$(call layout_env,crake_oce_12tile) FLOW_SDC=$(crake_oce_12tile_SDC_func) FLOW_INPUT=$< \
	    $(PNR_RUN) flow/check_placed.tcl > $(D12)/checks/routed.log 2>&1; \
	    status=$$?; grep -E '^check: ' $(D12)/checks/routed.log; \
	    if [ $$status -ne 0 ]; then tail -40 $(D12)/checks/routed.log; echo "check: crake_oce_12tile routed failed"; exit 1; fi

.PHONY: crake_oce_12tile-place crake_oce_12tile-report crake_oce_12tile-image crake_oce_12tile-check
crake_oce_12tile-place: $(D12)/9_place_detail.odb $(D12)/reports/func_figures.rpt $(D12)/reports/shift_figures.rpt \
    $(D12)/reports/floorplan.json $(D12)/crake_oce_12tile.png
crake_oce_12tile-report: $(D12)/reports/func_figures.rpt $(D12)/reports/shift_figures.rpt $(D12)/reports/floorplan.json
crake_oce_12tile-image: $(D12)/crake_oce_12tile.png
crake_oce_12tile-check: crake_oce_12tile-check-func crake_oce_12tile-check-shift
endif
