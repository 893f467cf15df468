# Top level

OCE = $(BUILD)/crake_oce

# The tile enters as a hardened block: its abstract, timing views and chains from
# the tile's final database, and its GDS. OCE_TILE_VIEWS and OCE_TILE_FINAL can
# point elsewhere on the command line.
OCE_TILE_VIEWS ?= $(BUILD)/crake_tile/views
OCE_TILE_FINAL ?= $(BUILD)/crake_tile/final
crake_oce_SRAM_LIBERTY = $(LIBRARY)/fakeram_256x128.lib $(LIBRARY)/fakeram_256x64.lib
crake_oce_VIEWS_SS = $(OCE_TILE_VIEWS)/crake_tile_ss.lib $(crake_oce_SRAM_LIBERTY)
crake_oce_VIEWS_FF = $(OCE_TILE_VIEWS)/crake_tile_ff.lib $(crake_oce_SRAM_LIBERTY)
crake_oce_LEFS = $(OCE_TILE_VIEWS)/crake_tile.lef $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram_256x64.lef

# Synthesis reads the tile's own file only for its ports, as a black box. The
# 1.2 GHz grade's layout reads its copy without the write-ready mend
# (grade/rules.mk).
crake_oce_SOURCES = $(if $(GRADE_SDC),$(filter-out $(GRADE_BASE_RTL)/crake_tile_%.v,$(GRADE_BASE_SOURCES)),\
    $(filter-out rtl/crake_tile_%.v,$(sort $(wildcard rtl/*.v))))
crake_oce_BLACKBOXES = crake_tile
crake_oce_SYNTH_SDC = constraints/crake_oce$(GRADE_SDC)_func.sdc
crake_oce_FLOW_SDC = constraints/crake_oce$(GRADE_SDC)_clocks.sdc
crake_oce_SDC_FILES = constraints/crake_oce$(GRADE_SDC)_clocks.sdc
crake_oce_SDC_func = constraints/crake_oce$(GRADE_SDC)_func.sdc
crake_oce_SDC_shift = constraints/crake_oce$(GRADE_SDC)_shift.sdc
crake_oce_DENSITY = 0.6

# Keep 20 ps of setup in the repairs after global route. Counting each
# coupling twice took up to 190 ps from a row broadcast and left the worst
# paths within a few ps of zero even with the long wires spaced.
crake_oce_SETUP_MARGIN = 20

# In the 1.2 GHz grade the ECO stage repairs the functional paths again with
# every coupling counted 2.5 times, and keeps 50 ps there. The row broadcasts
# lost up to 150 ps to the crosstalk bound's doubled couplings, and a repair at
# twice still left ends below zero once the changed nets were routed again.
# Placed without the crosstalk cures, the crosstalk bound found ends 2 to 12 ps
# short that this repair had left at 20 ps: the tiles' result outputs, whose
# wires inside the tile the repair sees only through the tile's timing view, at
# nominal coupling (49.5 ps of the bound on result_step[1]), and ends whose
# nets were routed again after the repair (runs/grade1200-buffers-1.rst).
crake_oce_SETUP_COUPLING = $(if $(GRADE_SDC),2.5)
crake_oce_COUPLED_SETUP_MARGIN = $(if $(GRADE_SDC),50)

# The 1.2 GHz grade places without the crosstalk cures, which cut the nets
# into and over the SRAM banks and tiles into short pieces
# (runs/grade1200-buffers-1.rst). The 1.067 GHz grade's frozen layout keeps them.
crake_oce_PLACE_NOISE_CURES = $(if $(GRADE_SDC),0)

$(eval $(call synthesis,crake_oce))

# The 1.2 GHz grade's mended copy, synthesized as the layout's copy is: the
# reference of the top's equivalence check, which is not placed
ifneq ($(GRADE_SDC),)
OCE_REFERENCE_SOURCES = $(filter-out $(GRADE_RTL)/crake_tile_%.v,$(GRADE_RTL_SOURCES))
$(eval $(call content_sum,$(OCE)/reference.sum,$(OCE_REFERENCE_SOURCES) $(crake_oce_SYNTH_SDC) $(crake_oce_SDC_FILES) $(crake_oce_VIEWS_SS) tools/synth.tcl tools/tools.mk,SYNTH_TOP=crake_oce SYNTH_SDC=$(crake_oce_SYNTH_SDC) SYNTH_BLACKBOXES=$(crake_oce_BLACKBOXES) $(SYNTH_RUN)))
$(OCE)/reference/crake_oce.v: $(OCE)/reference.sum
	@echo "synthesis: crake_oce with the write-ready mend"
	@rm -rf $(OCE)/reference
	@SYNTH_TOP=crake_oce SYNTH_OUT=$(OCE)/reference SYNTH_SDC=$(crake_oce_SYNTH_SDC) \
	    SYNTH_SOURCES="$(OCE_REFERENCE_SOURCES)" SYNTH_VIEWS="$(crake_oce_VIEWS_SS)" SYNTH_BLACKBOXES="$(crake_oce_BLACKBOXES)" \
	    $(SYNTH_RUN) > $(OCE)/reference.log 2>&1 || { tail -20 $(OCE)/reference.log; exit 1; }; \
	    echo "synthesis: crake_oce with the write-ready mend took $$SECONDS s"
endif
.PHONY: crake_oce-reference
crake_oce-reference: $(if $(GRADE_SDC),$(OCE)/reference/crake_oce.v)
$(eval $(call layout_stage,crake_oce,2_floorplan,flow/floorplan.tcl,$(OCE)/synth/crake_oce.v,flow/crake_oce/floorplan.tcl flow/crake_oce/macros.tcl))
$(eval $(call layout_stage,crake_oce,3_pins,flow/pins.tcl,$(OCE)/2_floorplan.odb,flow/crake_oce/pins.tcl))
$(eval $(call layout_stage,crake_oce,4_grid,flow/grid.tcl,$(OCE)/3_pins.odb,flow/crake_oce/grid.tcl))
$(eval $(call layout_stage,crake_oce,5_scan_swap,flow/scan_swap.tcl,$(OCE)/4_grid.odb,))
$(eval $(call layout_stage,crake_oce,6_place_first,flow/place_first.tcl,$(OCE)/5_scan_swap.odb,))
$(eval $(call layout_stage,crake_oce,7_scan_stitch,flow/scan_stitch.tcl,$(OCE)/6_place_first.odb,))
$(eval $(call layout_stage,crake_oce,8_place_timing,flow/place_timing.tcl,$(OCE)/7_scan_stitch.odb,tools/hooks/noise_cures.tcl))
$(eval $(call layout_stage,crake_oce,9_place_detail,flow/place_detail.tcl,$(OCE)/8_place_timing.odb,))
$(eval $(call placed_report,crake_oce,func,$(OCE)/9_place_detail.odb))
$(eval $(call placed_report,crake_oce,shift,$(OCE)/9_place_detail.odb))
$(eval $(call placed_check,crake_oce,func,$(OCE)/9_place_detail.odb))
$(eval $(call placed_check,crake_oce,shift,$(OCE)/9_place_detail.odb))

# Floorplan figures, paths between units and the bumps' feed points
$(eval $(call content_sum,$(OCE)/reports/top.sum,$(OCE)/9_place_detail.odb flow/crake_oce/report.tcl $(crake_oce_SDC_func) $(call layout_inputs,crake_oce),$(PNR_RUN)))
$(OCE)/reports/floorplan.json: $(OCE)/reports/top.sum
	@echo "report: crake_oce floorplan and unit paths"
	@$(call layout_env,crake_oce) FLOW_SDC=$(crake_oce_SDC_func) FLOW_REPORTS=$(OCE)/reports FLOW_INPUT=$(OCE)/9_place_detail.odb \
	    $(PNR_RUN) flow/crake_oce/report.tcl > $(OCE)/reports/top.log 2>&1 || { tail -20 $(OCE)/reports/top.log; exit 1; }
	@grep -E '^(place|report):' $(OCE)/reports/top.log
	@cat $(OCE)/reports/unit_paths.rpt

# Picture of the placed top
$(eval $(call content_sum,$(OCE)/image.sum,$(OCE)/9_place_detail.odb flow/crake_oce/image.tcl $(crake_oce_LEFS) tools/tools.mk,$(VIEWER_RUN)))
$(OCE)/crake_oce.png: $(OCE)/image.sum
	@echo "image: crake_oce"
	@FLOW_LEFS="$(crake_oce_LEFS)" FLOW_INPUT=$(OCE)/9_place_detail.def FLOW_OUTPUT=$@ \
	    $(VIEWER_RUN) flow/crake_oce/image.tcl > $(OCE)/image.log 2>&1 || { tail -20 $(OCE)/image.log; exit 1; }

# Clock tree, repair, routing, ECO and fill
$(eval $(call layout_stage,crake_oce,10_cts,flow/cts.tcl,$(OCE)/9_place_detail.odb,flow/crake_oce/cts.tcl flow/crake_oce/clock_groups.tcl tools/hooks/clock_tree.tcl flow/stage_figures.tcl))
$(eval $(call layout_stage,crake_oce,11_repair_tree,flow/repair_tree.tcl,$(OCE)/10_cts.odb,flow/stage_figures.tcl))
$(eval $(call layout_stage,crake_oce,12_route_global,flow/route_global.tcl,$(OCE)/11_repair_tree.odb,flow/crake_oce/route.tcl flow/stage_figures.tcl))

# Give the stages that route in detail eight threads
OCE_THREADS := $(THREADS)
THREADS := 8
$(eval $(call layout_stage,crake_oce,13_route_detail,flow/route_detail.tcl,$(OCE)/12_route_global.odb,flow/stage_figures.tcl flow/extract.tcl))
$(eval $(call layout_stage,crake_oce,14_eco,flow/eco.tcl,$(OCE)/13_route_detail.odb,flow/stage_figures.tcl flow/extract.tcl))
THREADS := $(OCE_THREADS)
$(eval $(call layout_stage,crake_oce,15_fill,flow/fill.tcl,$(OCE)/14_eco.odb,flow/stage_figures.tcl flow/extract.tcl))

# The 1.2 GHz grade's write-ready mend, made on the routed database
ifneq ($(GRADE_SDC),)
$(eval $(call layout_stage,crake_oce,16_pose,flow/crake_oce/pose_1200.tcl,$(OCE)/15_fill.odb,flow/stage_figures.tcl flow/extract.tcl))
endif
OCE_ROUTED = $(OCE)/$(if $(GRADE_SDC),16_pose,15_fill).odb

# Final database and DEF, with the hand-off netlist and each corner's parasitics
OCE_FINAL = $(OCE)/final
OCE_VIEWS = $(OCE)/views
$(eval $(call content_sum,$(OCE_FINAL)/crake_oce.sum,$(OCE_ROUTED) flow/write_final.tcl $(call layout_inputs,crake_oce),$(call layout_env,crake_oce) $(PNR_RUN)))
$(OCE_FINAL)/crake_oce.odb: $(OCE_FINAL)/crake_oce.sum
	@echo "layout: crake_oce final"
	@mkdir -p $(OCE_VIEWS)
	@$(call layout_env,crake_oce) FLOW_INPUT=$(OCE_ROUTED) FLOW_OUTPUT=$(OCE_FINAL)/crake_oce FLOW_VIEWS=$(OCE_VIEWS)/crake_oce \
	    $(PNR_RUN) flow/write_final.tcl > $(OCE_FINAL)/crake_oce.log 2>&1 || { tail -20 $(OCE_FINAL)/crake_oce.log; exit 1; }
$(OCE_FINAL)/crake_oce.def $(OCE_VIEWS)/crake_oce.v $(foreach corner,ss tt ff,$(OCE_VIEWS)/crake_oce_$(corner).spef): $(OCE_FINAL)/crake_oce.odb ;

# GDS: the final DEF with the cells' layouts and the tile's GDS merged in. The
# kit's SRAMs have no layout and stay empty cells.
OCE_GDS_ENV = FLOW_LEFS="$(crake_oce_LEFS)" FLOW_GDS=$(OCE_TILE_FINAL)/crake_tile.gds FLOW_EMPTY_CELLS="fakeram_256x128 fakeram_256x64"
$(eval $(call content_sum,$(OCE_FINAL)/gds.sum,$(OCE_FINAL)/crake_oce.def $(OCE_TILE_FINAL)/crake_tile.gds $(crake_oce_LEFS) flow/write_gds.py tools/tools.mk,$(OCE_GDS_ENV) $(GDS_RUN)))
$(OCE_FINAL)/crake_oce.gds: $(OCE_FINAL)/gds.sum
	@echo "gds: crake_oce"
	@$(OCE_GDS_ENV) FLOW_INPUT=$(OCE_FINAL)/crake_oce.def FLOW_OUTPUT=$@ \
	    $(GDS_RUN) flow/write_gds.py > $(OCE_FINAL)/gds.log 2>&1 || { tail -20 $(OCE_FINAL)/gds.log; exit 1; }

.PHONY: crake_oce-final crake_oce-gds
crake_oce-final: $(OCE_FINAL)/crake_oce.odb
crake_oce-gds: $(OCE_FINAL)/crake_oce.gds

# Hand-off views from the final database. The timing views read functional
# constraints without the input drivers, whose delay a timing model would
# count into every arc.
OCE_MODEL_SDC = $(OCE_VIEWS)/model
$(OCE_MODEL_SDC)/crake_oce_clocks.sdc: $(crake_oce_SDC_FILES)
	@mkdir -p $(@D)
	@sed '/set_driving_cell/d' $< > $@
$(OCE_MODEL_SDC)/crake_oce_func.sdc: $(crake_oce_SDC_func)
	@mkdir -p $(@D)
	@sed 's#$(crake_oce_SDC_FILES)#$(OCE_MODEL_SDC)/crake_oce_clocks.sdc#' $< > $@
OCE_VIEW_INPUTS = $(OCE_FINAL)/crake_oce.odb $(call layout_inputs,crake_oce)

# Write each corner's timing view in a session of its own
define oce_timing_view
$(eval $(call content_sum,$(OCE_VIEWS)/$(1).sum,flow/write_views.tcl $(OCE_VIEWS)/crake_oce_$(1).spef $(OCE_MODEL_SDC)/crake_oce_func.sdc $(OCE_MODEL_SDC)/crake_oce_clocks.sdc $(OCE_VIEW_INPUTS),$(PNR_RUN)))
$(OCE_VIEWS)/crake_oce_$(1).lib: $(OCE_VIEWS)/$(1).sum
	@echo "views: crake_oce $(1) timing"
	@$(call layout_env,crake_oce) FLOW_CORNERS=$(1) FLOW_SDC=$(OCE_MODEL_SDC)/crake_oce_func.sdc \
	    FLOW_INPUT=$(OCE_FINAL)/crake_oce.odb FLOW_SPEF=$(OCE_VIEWS)/crake_oce_$(1).spef FLOW_OUTPUT=$$@ \
	    $(PNR_RUN) flow/write_views.tcl > $(OCE_VIEWS)/$(1).log 2>&1 || { tail -20 $(OCE_VIEWS)/$(1).log; exit 1; }
endef
$(eval $(call oce_timing_view,ss))
$(eval $(call oce_timing_view,ff))

# Shift-mode views on the tile's own shift views
$(eval $(call shift_timing_views,crake_oce,$(OCE_FINAL)/crake_oce.odb,$(OCE_VIEWS),$(crake_oce_SDC_shift),\
    $(OCE_TILE_VIEWS)/crake_tile_shift_ss.lib $(crake_oce_SRAM_LIBERTY),$(OCE_TILE_VIEWS)/crake_tile_shift_ff.lib $(crake_oce_SRAM_LIBERTY)))

# Abstract with every routing layer of the top blocked over the core, and the
# M9 supply pins
$(eval $(call content_sum,$(OCE_VIEWS)/abstract.sum,flow/write_abstract.tcl $(OCE_VIEW_INPUTS),$(PNR_RUN)))
$(OCE_VIEWS)/crake_oce.lef: $(OCE_VIEWS)/abstract.sum
	@echo "views: crake_oce abstract"
	@$(call layout_env,crake_oce) FLOW_BLOCKED_LAYERS="M1 M2 M3 M4 M5 M6 M7" \
	    FLOW_INPUT=$(OCE_FINAL)/crake_oce.odb FLOW_OUTPUT=$@ \
	    $(PNR_RUN) flow/write_abstract.tcl > $(OCE_VIEWS)/abstract.log 2>&1 || { tail -20 $(OCE_VIEWS)/abstract.log; exit 1; }
$(eval $(call routing_abstract,crake_oce,$(OCE_VIEWS)))

# Write each mode's constraints as the routed top reads them
define oce_mode_view
$(eval $(call content_sum,$(OCE_VIEWS)/$(1).sum,flow/write_sdc.tcl $(crake_oce_SDC_$(1)) $(OCE_VIEWS)/crake_oce_ss.spef $(OCE_VIEW_INPUTS),$(PNR_RUN)))
$(OCE_VIEWS)/crake_oce_$(1).sdc: $(OCE_VIEWS)/$(1).sum
	@echo "views: crake_oce $(1) constraints"
	@$(call layout_env,crake_oce) FLOW_SDC=$(crake_oce_SDC_$(1)) FLOW_SPEF=$(OCE_VIEWS)/crake_oce_ss.spef \
	    FLOW_INPUT=$(OCE_FINAL)/crake_oce.odb FLOW_OUTPUT=$$@ \
	    $(PNR_RUN) flow/write_sdc.tcl > $(OCE_VIEWS)/$(1).log 2>&1 || { tail -20 $(OCE_VIEWS)/$(1).log; exit 1; }
endef
$(eval $(call oce_mode_view,func))
$(eval $(call oce_mode_view,shift))

# Scan chains as the final netlist holds them, the tiles' own chains taken in
OCE_CHAINS_ENV = FLOW_BLOCK_CHAINS="crake_tile $(OCE_TILE_VIEWS)/crake_tile.chains"
$(eval $(call content_sum,$(OCE_VIEWS)/chains.sum,flow/write_chains.tcl $(OCE_TILE_VIEWS)/crake_tile.chains $(OCE_VIEW_INPUTS),$(OCE_CHAINS_ENV) $(PNR_RUN)))
$(OCE_VIEWS)/crake_oce.chains: $(OCE_VIEWS)/chains.sum
	@echo "views: crake_oce scan chains"
	@$(call layout_env,crake_oce) $(OCE_CHAINS_ENV) FLOW_INPUT=$(OCE_FINAL)/crake_oce.odb FLOW_OUTPUT=$@ \
	    $(PNR_RUN) flow/write_chains.tcl > $(OCE_VIEWS)/chains.log 2>&1 || { tail -20 $(OCE_VIEWS)/chains.log; exit 1; }

.PHONY: crake_oce-views
crake_oce-views: $(OCE_VIEWS)/crake_oce_ss.lib $(OCE_VIEWS)/crake_oce_ff.lib $(OCE_VIEWS)/crake_oce.lef \
    $(OCE_VIEWS)/crake_oce_shift_ss.lib $(OCE_VIEWS)/crake_oce_shift_ff.lib $(OCE_VIEWS)/abstract/crake_oce.lef \
    $(OCE_VIEWS)/crake_oce.v $(foreach corner,ss tt ff,$(OCE_VIEWS)/crake_oce_$(corner).spef) \
    $(OCE_VIEWS)/crake_oce_func.sdc $(OCE_VIEWS)/crake_oce_shift.sdc $(OCE_VIEWS)/crake_oce.chains \
    $(OCE_FINAL)/crake_oce.gds

# Clock arrival at the top's registers, the SRAMs and the tile registers, on the
# final routes at each corner, typical too
OCE_CLOCK_ENV = FLOW_CORNERS="ss tt ff" FLOW_VIEWS_TT="$(OCE_TILE_VIEWS)/crake_tile_tt.lib $(crake_oce_SRAM_LIBERTY)"
$(eval $(call content_sum,$(OCE)/reports/clock.sum,flow/crake_oce/clock_report.tcl flow/crake_oce/clock_groups.tcl $(OCE_VIEWS)/crake_oce_ss.spef $(OCE_TILE_VIEWS)/crake_tile_tt.lib $(OCE_VIEW_INPUTS),$(OCE_CLOCK_ENV) $(PNR_RUN)))
$(OCE)/reports/clock_groups.rpt: $(OCE)/reports/clock.sum
	@echo "report: crake_oce clock arrival by sink group"
	@$(call layout_env,crake_oce) $(OCE_CLOCK_ENV) FLOW_SPEF=$(OCE_VIEWS)/crake_oce_ss.spef FLOW_INPUT=$(OCE_FINAL)/crake_oce.odb FLOW_OUTPUT=$@ \
	    $(PNR_RUN) flow/crake_oce/clock_report.tcl > $(OCE)/reports/clock.log 2>&1 || { tail -20 $(OCE)/reports/clock.log; exit 1; }
	@cat $@

# Picture of the routed top
$(eval $(call content_sum,$(OCE)/routed_image.sum,$(OCE_FINAL)/crake_oce.def flow/crake_oce/image.tcl $(crake_oce_LEFS) tools/tools.mk,$(VIEWER_RUN)))
$(OCE)/crake_oce_routed.png: $(OCE)/routed_image.sum
	@echo "image: crake_oce routed"
	@FLOW_LEFS="$(crake_oce_LEFS)" FLOW_INPUT=$(OCE_FINAL)/crake_oce.def FLOW_OUTPUT=$@ \
	    $(VIEWER_RUN) flow/crake_oce/image.tcl > $(OCE)/routed_image.log 2>&1 || { tail -20 $(OCE)/routed_image.log; exit 1; }

# The 1.2 GHz grade's write-ready stage up close: its new nets in green, the
# flag's kept path to the far reader in orange, its cells marked
ifneq ($(GRADE_SDC),)
OCE_POSE_NETS = pose_write_ready_y pose_write_ready_far_n_y pose_write_ready_near_n_y pose_write_pending_y \
    pose_rows_idle_01_y pose_rows_idle_23_y
OCE_POSE_PATH = _06698_ net6029 net17862 net17863 net6165 net6076 net11419 net18512
OCE_POSE_CELLS = pose_grant_0 pose_grant_1 pose_grant_2 pose_grant_3 pose_rows_idle_01 pose_rows_idle_23 pose_write_ready \
    pose_write_ready_far_n pose_write_ready_near_n pose_write_pending pose_write_pending_clear
$(eval $(call content_sum,$(OCE)/pose_image.sum,$(OCE_FINAL)/crake_oce.def flow/crake_oce/image_area.tcl $(crake_oce_LEFS) tools/tools.mk,$(VIEWER_RUN) $(OCE_POSE_NETS) $(OCE_POSE_PATH) $(OCE_POSE_CELLS)))
$(OCE)/crake_oce_pose.png: $(OCE)/pose_image.sum
	@echo "image: crake_oce write-ready stage"
	@FLOW_LEFS="$(crake_oce_LEFS)" FLOW_INPUT=$(OCE_FINAL)/crake_oce.def FLOW_OUTPUT=$@ FLOW_AREA="85 140 205 195" \
	    FLOW_NETS="$(OCE_POSE_NETS)" FLOW_PATH="$(OCE_POSE_PATH)" FLOW_CELLS="$(OCE_POSE_CELLS)" \
	    $(VIEWER_RUN) flow/crake_oce/image_area.tcl > $(OCE)/pose_image.log 2>&1 || { tail -20 $(OCE)/pose_image.log; exit 1; }
endif
.PHONY: crake_oce-pose-image
crake_oce-pose-image: $(if $(GRADE_SDC),$(OCE)/crake_oce_pose.png)

.PHONY: crake_oce-clock crake_oce-routed-image
crake_oce-clock: $(OCE)/reports/clock_groups.rpt
crake_oce-routed-image: $(OCE)/crake_oce_routed.png

# Hold the routed top to the placement, constraint and chain checks
.PHONY: crake_oce-check-routed
crake_oce-check-routed: $(OCE_FINAL)/crake_oce.odb
	@mkdir -p $(OCE)/checks
	@$(call layout_env,crake_oce) FLOW_SDC=$(crake_oce_SDC_func) FLOW_INPUT=$< \
	    $(PNR_RUN) flow/check_placed.tcl > $(OCE)/checks/routed.log 2>&1; \
	    status=$$?; grep -E '^check: ' $(OCE)/checks/routed.log; \
	    if [ $$status -ne 0 ]; then tail -40 $(OCE)/checks/routed.log; echo "check: crake_oce routed failed"; exit 1; fi

.PHONY: crake_oce-place crake_oce-report crake_oce-image crake_oce-check
crake_oce-place: $(OCE)/9_place_detail.odb $(OCE)/reports/func_figures.rpt $(OCE)/reports/shift_figures.rpt \
    $(OCE)/reports/floorplan.json $(OCE)/crake_oce.png
crake_oce-report: $(OCE)/reports/func_figures.rpt $(OCE)/reports/shift_figures.rpt $(OCE)/reports/floorplan.json
crake_oce-image: $(OCE)/crake_oce.png
crake_oce-check: crake_oce-check-func crake_oce-check-shift
