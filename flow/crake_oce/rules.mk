# Top level

OCE = $(BUILD)/crake_oce

# The tile enters as a hardened block: its abstract and timing views from the
# tile's placed database. OCE_TILE_VIEWS can point elsewhere on the command line.
OCE_TILE_VIEWS ?= $(BUILD)/crake_tile/views
crake_oce_SRAM_LIBERTY = $(LIBRARY)/fakeram_256x128.lib $(LIBRARY)/fakeram_256x64.lib
crake_oce_VIEWS_SS = $(OCE_TILE_VIEWS)/crake_tile_ss.lib $(crake_oce_SRAM_LIBERTY)
crake_oce_VIEWS_FF = $(OCE_TILE_VIEWS)/crake_tile_ff.lib $(crake_oce_SRAM_LIBERTY)
crake_oce_LEFS = $(OCE_TILE_VIEWS)/crake_tile.lef $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram_256x64.lef

# Synthesis reads the tile's own file only for its ports, as a black box
crake_oce_SOURCES = $(filter-out rtl/crake_tile_%.v,$(sort $(wildcard rtl/*.v)))
crake_oce_BLACKBOXES = crake_tile
crake_oce_SYNTH_SDC = constraints/crake_oce_func.sdc
crake_oce_FLOW_SDC = constraints/crake_oce_clocks.sdc
crake_oce_SDC_FILES = constraints/crake_oce_clocks.sdc
crake_oce_SDC_func = constraints/crake_oce_func.sdc
crake_oce_SDC_shift = constraints/crake_oce_shift.sdc
crake_oce_DENSITY = 0.6

$(eval $(call synthesis,crake_oce))
$(eval $(call layout_stage,crake_oce,2_floorplan,flow/floorplan.tcl,$(OCE)/synth/crake_oce.v,flow/crake_oce/floorplan.tcl flow/crake_oce/macros.tcl))
$(eval $(call layout_stage,crake_oce,3_pins,flow/pins.tcl,$(OCE)/2_floorplan.odb,flow/crake_oce/pins.tcl))
$(eval $(call layout_stage,crake_oce,4_grid,flow/grid.tcl,$(OCE)/3_pins.odb,flow/crake_oce/grid.tcl))
$(eval $(call layout_stage,crake_oce,5_scan_swap,flow/scan_swap.tcl,$(OCE)/4_grid.odb,))
$(eval $(call layout_stage,crake_oce,6_place_first,flow/place_first.tcl,$(OCE)/5_scan_swap.odb,))
$(eval $(call layout_stage,crake_oce,7_scan_stitch,flow/scan_stitch.tcl,$(OCE)/6_place_first.odb,))
$(eval $(call layout_stage,crake_oce,8_place_timing,flow/place_timing.tcl,$(OCE)/7_scan_stitch.odb,))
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

.PHONY: crake_oce-place crake_oce-report crake_oce-image crake_oce-check
crake_oce-place: $(OCE)/9_place_detail.odb $(OCE)/reports/func_figures.rpt $(OCE)/reports/shift_figures.rpt \
    $(OCE)/reports/floorplan.json $(OCE)/crake_oce.png
crake_oce-report: $(OCE)/reports/func_figures.rpt $(OCE)/reports/shift_figures.rpt $(OCE)/reports/floorplan.json
crake_oce-image: $(OCE)/crake_oce.png
crake_oce-check: crake_oce-check-func crake_oce-check-shift
