# crake-oce build

SHELL = /bin/bash

# Speed grade: the released 1.067 GHz grade in build/, or with GRADE=1200 the
# 1.2 GHz grade in build/1200/. The 1.2 GHz grade has its own copy of the RTL
# (grade/rules.mk) and its own constraints, constraints/*_1200_*.sdc, and keeps
# the released grade's layout scripts, outline and pins.
GRADE ?= 1067
ifeq ($(GRADE),1067)
BUILD = build
GRADE_SDC =
GRADE_PERIOD_NS = 0.937
else ifeq ($(GRADE),1200)
BUILD = build/1200
GRADE_SDC = _1200
GRADE_PERIOD_NS = 0.833
else
$(error GRADE is 1067 or 1200)
endif
FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7
LIBRARY = $(PLATFORM)/lib/NLDM
export FLOW_HOME

empty =
space = $(empty) $(empty)
comma = ,

include tools/tools.mk

.PHONY: all FORCE
all: crake_tile-report crake_tile-views crake_tile-image
FORCE:

# Slow-corner cells as synthesis and the equivalence check read them
SS_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIBRARY)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

# Content sums
#
# A stage's sum file holds the SHA-256 of every input and its command line.
# It is rewritten only when that text changes, so a stage reruns when the
# content of an input changes, never for a date alone.
# $(call content_sum,SUM,FILES,COMMAND)
define content_sum
$(1): $(filter $(BUILD)/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# Levels
#
# A level NAME sets NAME_SOURCES, NAME_SYNTH_SDC, NAME_FLOW_SDC (read by every
# layout session), NAME_SDC_FILES (files that these source), NAME_SDC_MODE for
# each reported mode, NAME_DENSITY and NAME_SETUP_MARGIN (in ps, kept by the
# setup repairs from global route on), and may set NAME_SETUP_COUPLING (how
# many times the ECO stage's setup repair counts each coupling) and
# NAME_HOLD_COUPLING (how many times its second hold repair counts each
# coupling; a level without it has no second hold repair),
# NAME_COUPLED_SETUP_MARGIN (the setup margin of the coupled setup repair, in
# ps; unset, NAME_SETUP_MARGIN) and
# NAME_PLACE_NOISE_CURES (0 places the level without the layout tool's
# crosstalk cures; unset, they stay on in placement). A level with
# macros also sets
# NAME_VIEWS_SS, NAME_VIEWS_FF, NAME_LEFS and NAME_BLACKBOXES. The common stage
# scripts in flow/ source the level's own settings from flow/NAME/.

# Settings of every layout session of a level
# $(call layout_env,LEVEL)
layout_env = $(if $($(1)_SETUP_COUPLING),FLOW_SETUP_COUPLING=$($(1)_SETUP_COUPLING) )$(if $($(1)_HOLD_COUPLING),FLOW_HOLD_COUPLING=$($(1)_HOLD_COUPLING) )$(if $($(1)_PLACE_NOISE_CURES),FLOW_PLACE_NOISE_CURES=$($(1)_PLACE_NOISE_CURES) )$(if $($(1)_COUPLED_SETUP_MARGIN),FLOW_COUPLED_SETUP_MARGIN=$($(1)_COUPLED_SETUP_MARGIN) )FLOW_DESIGN=$(1) FLOW_CORNERS="ss ff" FLOW_SDC=$($(1)_FLOW_SDC) \
    FLOW_VIEWS_SS="$($(1)_VIEWS_SS)" FLOW_VIEWS_TT="$($(1)_VIEWS_TT)" FLOW_VIEWS_FF="$($(1)_VIEWS_FF)" FLOW_LEFS="$($(1)_LEFS)" \
    FLOW_DENSITY=$($(1)_DENSITY) FLOW_SETUP_MARGIN=$($(1)_SETUP_MARGIN)

# Files that every layout session of a level reads
layout_inputs = flow/open.tcl $($(1)_FLOW_SDC) $($(1)_SDC_FILES) $($(1)_VIEWS_SS) $($(1)_VIEWS_FF) \
    $($(1)_LEFS) flow/$(1)/layers.tcl tools/tools.mk

# Synthesis of a level into $(BUILD)/LEVEL/synth/
# $(call synthesis,LEVEL)
define synthesis
$(eval $(call content_sum,$(BUILD)/$(1)/synth.sum,$($(1)_SOURCES) $($(1)_SYNTH_SDC) $($(1)_SDC_FILES) $($(1)_VIEWS_SS) tools/synth.tcl tools/tools.mk,SYNTH_TOP=$(1) SYNTH_SDC=$($(1)_SYNTH_SDC) SYNTH_BLACKBOXES=$($(1)_BLACKBOXES) $(SYNTH_RUN)))
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.sum
	@echo "synthesis: $(1)"
	@rm -rf $(BUILD)/$(1)/synth
	@SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_SDC=$($(1)_SYNTH_SDC) \
	    SYNTH_SOURCES="$($(1)_SOURCES)" SYNTH_VIEWS="$($(1)_VIEWS_SS)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	    $(SYNTH_RUN) > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }; \
	    echo "synthesis: $(1) took $$$$SECONDS s"
.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
endef

# One layout stage: a session that reads the previous checkpoint and writes
# $(BUILD)/LEVEL/STAGE.odb and .def
# $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUT,OTHER_FILES)
define layout_stage
$(eval $(call content_sum,$(BUILD)/$(1)/$(2).sum,$(4) $(3) $(5) $(call layout_inputs,$(1)),$(call layout_env,$(1)) $(PNR_RUN) $(3)))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@echo "layout: $(1) $(2)"
	@$(call layout_env,$(1)) FLOW_INPUT=$(4) FLOW_OUTPUT=$(BUILD)/$(1)/$(2) \
	    $(PNR_RUN) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	    echo "layout: $(1) $(2) took $$$$SECONDS s"
.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

# Reports of a placed level in one mode
# $(call placed_report,LEVEL,MODE,INPUT)
define placed_report
$(eval $(call content_sum,$(BUILD)/$(1)/reports/$(2).sum,$(3) flow/report_placed.tcl $($(1)_SDC_$(2)) $(call layout_inputs,$(1)),$(PNR_RUN)))
$(BUILD)/$(1)/reports/$(2)_figures.rpt: $(BUILD)/$(1)/reports/$(2).sum
	@echo "report: $(1) $(2)"
	@$(call layout_env,$(1)) FLOW_SDC=$($(1)_SDC_$(2)) FLOW_MODE=$(2) FLOW_REPORTS=$(BUILD)/$(1)/reports FLOW_INPUT=$(3) \
	    $(PNR_RUN) flow/report_placed.tcl > $(BUILD)/$(1)/reports/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/reports/$(2).log; exit 1; }
	@sed 's/^/report: $(1) /' $$@
endef

# Placement and constraint checks of a level in one mode; always run
# $(call placed_check,LEVEL,MODE,INPUT)
define placed_check
.PHONY: $(1)-check-$(2)
$(1)-check-$(2): $(3)
	@mkdir -p $(BUILD)/$(1)/checks
	@$(call layout_env,$(1)) FLOW_SDC=$($(1)_SDC_$(2)) FLOW_INPUT=$(3) \
	    $(PNR_RUN) flow/check_placed.tcl > $(BUILD)/$(1)/checks/$(2).log 2>&1; \
	    status=$$$$?; grep -E '^check: ' $(BUILD)/$(1)/checks/$(2).log; \
	    if [ $$$$status -ne 0 ]; then tail -40 $(BUILD)/$(1)/checks/$(2).log; echo "check: $(1) $(2) failed"; exit 1; fi
endef

# Shift-mode timing views of a level at SS and FF, from its final database
# FINAL and the parasitics in its views folder VIEWS. SDC is the level's shift
# constraints, which source the clocks file beside them, and MACROS_SS and
# MACROS_FF are its macros' timing views, which must be their shift views too.
# $(call shift_timing_views,LEVEL,FINAL,VIEWS,SDC,MACROS_SS,MACROS_FF)
#
# The shift constraints hold scan_en at 1, and a timing model then gives it no
# arc. The views read a copy without that case analysis, so that scan_en gets
# its setup and hold arcs at the shift clock. The copy takes in the clocks file
# without the input drivers, as the functional views do.
define shift_timing_views
$(3)/model/$(1)_shift.sdc: $(4) $(subst _shift.sdc,_clocks.sdc,$(4))
	@mkdir -p $$(@D)
	@{ echo '# $(1) scan shift mode for the timing views, with scan_en free' && echo && \
	    grep -v -e '^#' -e '^$$$$' -e 'set_case_analysis' -e '^source ' $(4) && echo && \
	    sed '/set_driving_cell/d' $(subst _shift.sdc,_clocks.sdc,$(4)); } > $$@
$(call shift_timing_corner,$(1),ss,SS,$(2),$(3),$(5))
$(call shift_timing_corner,$(1),ff,FF,$(2),$(3),$(6))
endef

# Each corner in a session of its own, since with both corners loaded the
# fast view takes the slow delays
define shift_timing_corner
$(eval $(call content_sum,$(5)/shift_$(2).sum,flow/write_views.tcl $(5)/$(1)_$(2).spef $(5)/model/$(1)_shift.sdc $(4) $(6) $(call layout_inputs,$(1)),$(PNR_RUN)))
$(5)/$(1)_shift_$(2).lib: $(5)/shift_$(2).sum
	@echo "views: $(1) shift $(2) timing"
	@$(call layout_env,$(1)) FLOW_CORNERS=$(2) FLOW_VIEWS_$(3)="$(6)" FLOW_SDC=$(5)/model/$(1)_shift.sdc \
	    FLOW_INPUT=$(4) FLOW_SPEF=$(5)/$(1)_$(2).spef FLOW_OUTPUT=$$@ \
	    $(PNR_RUN) flow/write_views.tcl > $(5)/shift_$(2).log 2>&1 || { tail -20 $(5)/shift_$(2).log; exit 1; }
endef

# Abstract as handed off, with obstructions on routing and cut layers only.
# The layout tool obstructs every occupied layer, the threshold implants too,
# which integrators' tools warn on. The level's own abstract is kept as the
# tool wrote it, because the top's layout stages read the tile's.
# $(call routing_abstract,LEVEL,VIEWS)
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
define routing_abstract
$(2)/abstract/$(1).lef: $(2)/$(1).lef flow/keep_routing_obstructions.py $(TECH_LEF)
	@echo "views: $(1) abstract with routing obstructions"
	@mkdir -p $$(@D)
	@$$(PYTHON) flow/keep_routing_obstructions.py --tech-lef $(TECH_LEF) $$< $$@ > $(2)/abstract/$(1).log 2>&1 \
	    || { cat $(2)/abstract/$(1).log; exit 1; }
endef

# The RTL of the grade: the committed sources, or the 1.2 GHz grade's patched
# copy of them. $(call grade_rtl,FILES) names FILES of rtl/ in that copy.
include grade/rules.mk

# Tile

TILE = $(BUILD)/crake_tile
crake_tile_SOURCES = $(call grade_rtl,$(sort $(wildcard rtl/crake_tile*.v)) rtl/crake_clock_gate.v rtl/crake_reset_pipe.v)
crake_tile_SYNTH_SDC = constraints/crake_tile$(GRADE_SDC)_clocks.sdc
crake_tile_FLOW_SDC = constraints/crake_tile$(GRADE_SDC)_clocks.sdc
crake_tile_SDC_FILES = constraints/crake_tile$(GRADE_SDC)_clocks.sdc
crake_tile_SDC_func = constraints/crake_tile$(GRADE_SDC)_func.sdc
crake_tile_SDC_shift = constraints/crake_tile$(GRADE_SDC)_shift.sdc
# Placement density at the placed utilization, so that the logic spreads into
# the east of the core instead of crowding the register columns
crake_tile_DENSITY = 0.60
crake_tile_SETUP_MARGIN = 0

$(eval $(call synthesis,crake_tile))
$(eval $(call layout_stage,crake_tile,2_floorplan,flow/floorplan.tcl,$(TILE)/synth/crake_tile.v,flow/crake_tile/floorplan.tcl))
$(eval $(call layout_stage,crake_tile,3_pins,flow/pins.tcl,$(TILE)/2_floorplan.odb,flow/crake_tile/pins.tcl flow/crake_tile/bitslice_plan.tcl))
$(eval $(call layout_stage,crake_tile,4_grid,flow/grid.tcl,$(TILE)/3_pins.odb,flow/crake_tile/grid.tcl))
$(eval $(call layout_stage,crake_tile,5_scan_swap,flow/scan_swap.tcl,$(TILE)/4_grid.odb,))
$(eval $(call layout_stage,crake_tile,6_bitslice,flow/crake_tile/bitslice.tcl,$(TILE)/5_scan_swap.odb,flow/crake_tile/bitslice_plan.tcl))
$(eval $(call layout_stage,crake_tile,7_place_first,flow/place_first.tcl,$(TILE)/6_bitslice.odb,))
$(eval $(call layout_stage,crake_tile,8_scan_stitch,flow/scan_stitch.tcl,$(TILE)/7_place_first.odb,))
$(eval $(call layout_stage,crake_tile,9_place_timing,flow/place_timing.tcl,$(TILE)/8_scan_stitch.odb,tools/hooks/noise_cures.tcl))
$(eval $(call layout_stage,crake_tile,10_place_detail,flow/place_detail.tcl,$(TILE)/9_place_timing.odb,))
$(eval $(call placed_report,crake_tile,func,$(TILE)/10_place_detail.odb))
$(eval $(call placed_report,crake_tile,shift,$(TILE)/10_place_detail.odb))
$(eval $(call placed_check,crake_tile,func,$(TILE)/10_place_detail.odb))
$(eval $(call placed_check,crake_tile,shift,$(TILE)/10_place_detail.odb))

# Clock tree, repair, routing, ECO and fill
$(eval $(call layout_stage,crake_tile,11_cts,flow/cts.tcl,$(TILE)/10_place_detail.odb,flow/crake_tile/cts.tcl tools/hooks/clock_tree.tcl flow/stage_figures.tcl))
$(eval $(call layout_stage,crake_tile,12_repair_tree,flow/repair_tree.tcl,$(TILE)/11_cts.odb,flow/stage_figures.tcl))
$(eval $(call layout_stage,crake_tile,13_route_global,flow/route_global.tcl,$(TILE)/12_repair_tree.odb,flow/crake_tile/route.tcl flow/stage_figures.tcl))
$(eval $(call layout_stage,crake_tile,14_route_detail,flow/route_detail.tcl,$(TILE)/13_route_global.odb,flow/stage_figures.tcl flow/extract.tcl))
$(eval $(call layout_stage,crake_tile,15_eco,flow/eco.tcl,$(TILE)/14_route_detail.odb,flow/stage_figures.tcl flow/extract.tcl))
$(eval $(call layout_stage,crake_tile,16_fill,flow/fill.tcl,$(TILE)/15_eco.odb,flow/stage_figures.tcl flow/extract.tcl))

# Final database and DEF, with the hand-off netlist and each corner's parasitics
TILE_FINAL = $(TILE)/final
TILE_VIEWS = $(TILE)/views
$(eval $(call content_sum,$(TILE_FINAL)/crake_tile.sum,$(TILE)/16_fill.odb flow/write_final.tcl $(call layout_inputs,crake_tile),$(call layout_env,crake_tile) $(PNR_RUN)))
$(TILE_FINAL)/crake_tile.odb: $(TILE_FINAL)/crake_tile.sum
	@echo "layout: crake_tile final"
	@mkdir -p $(TILE_VIEWS)
	@$(call layout_env,crake_tile) FLOW_INPUT=$(TILE)/16_fill.odb FLOW_OUTPUT=$(TILE_FINAL)/crake_tile FLOW_VIEWS=$(TILE_VIEWS)/crake_tile \
	    $(PNR_RUN) flow/write_final.tcl > $(TILE_FINAL)/crake_tile.log 2>&1 || { tail -20 $(TILE_FINAL)/crake_tile.log; exit 1; }
$(TILE_FINAL)/crake_tile.def $(TILE_VIEWS)/crake_tile.v $(foreach corner,ss tt ff,$(TILE_VIEWS)/crake_tile_$(corner).spef): $(TILE_FINAL)/crake_tile.odb ;

# GDS: the final DEF with the cells' layouts merged in by KLayout
GDS_RUN = klayout -zz -r
$(eval $(call content_sum,$(TILE_FINAL)/gds.sum,$(TILE_FINAL)/crake_tile.def flow/write_gds.py tools/tools.mk,$(GDS_RUN)))
$(TILE_FINAL)/crake_tile.gds: $(TILE_FINAL)/gds.sum
	@echo "gds: crake_tile"
	@FLOW_INPUT=$(TILE_FINAL)/crake_tile.def FLOW_OUTPUT=$@ \
	    $(GDS_RUN) flow/write_gds.py > $(TILE_FINAL)/gds.log 2>&1 || { tail -20 $(TILE_FINAL)/gds.log; exit 1; }

.PHONY: crake_tile-final crake_tile-gds
crake_tile-final: $(TILE_FINAL)/crake_tile.odb
crake_tile-gds: $(TILE_FINAL)/crake_tile.gds

.PHONY: crake_tile-place crake_tile-report crake_tile-check crake_tile-check-bitslice crake_tile-check-routed
crake_tile-place: $(TILE)/10_place_detail.odb
crake_tile-report: $(TILE)/reports/func_figures.rpt $(TILE)/reports/shift_figures.rpt
crake_tile-check: crake_tile-check-func crake_tile-check-shift crake_tile-check-bitslice crake_tile-check-routed

# Hold the placed registers to the plan that the bit-slice stage wrote
crake_tile-check-bitslice: $(TILE)/10_place_detail.odb
	@mkdir -p $(TILE)/checks
	@$(call layout_env,crake_tile) FLOW_PLAN=$(TILE)/6_bitslice.plan FLOW_INPUT=$< \
	    $(PNR_RUN) flow/crake_tile/check_bitslice.tcl > $(TILE)/checks/bitslice.log 2>&1; \
	    status=$$?; grep -E '^check: ' $(TILE)/checks/bitslice.log; exit $$status

# Hold the routed tile to the same checks: placement, constraints and chains,
# and every pipeline register still in its slot after repair and the ECO
crake_tile-check-routed: $(TILE_FINAL)/crake_tile.odb
	@mkdir -p $(TILE)/checks
	@$(call layout_env,crake_tile) FLOW_SDC=$(crake_tile_SDC_func) FLOW_INPUT=$< \
	    $(PNR_RUN) flow/check_placed.tcl > $(TILE)/checks/routed.log 2>&1; \
	    status=$$?; grep -E '^check: ' $(TILE)/checks/routed.log; \
	    if [ $$status -ne 0 ]; then tail -40 $(TILE)/checks/routed.log; echo "check: crake_tile routed failed"; exit 1; fi
	@$(call layout_env,crake_tile) FLOW_PLAN=$(TILE)/6_bitslice.plan FLOW_INPUT=$< \
	    $(PNR_RUN) flow/crake_tile/check_bitslice.tcl > $(TILE)/checks/bitslice_routed.log 2>&1; \
	    status=$$?; grep -E '^check: ' $(TILE)/checks/bitslice_routed.log; exit $$status

# Tile views for the top, from the final database. The timing views read
# functional constraints without the input drivers, whose delay a timing model
# would count into every arc.
TILE_MODEL_SDC = $(TILE_VIEWS)/model
$(TILE_MODEL_SDC)/crake_tile_clocks.sdc: $(crake_tile_SDC_FILES)
	@mkdir -p $(@D)
	@sed '/set_driving_cell/d' $< > $@
$(TILE_MODEL_SDC)/crake_tile_func.sdc: $(crake_tile_SDC_func)
	@mkdir -p $(@D)
	@sed 's#$(crake_tile_SDC_FILES)#$(TILE_MODEL_SDC)/crake_tile_clocks.sdc#' $< > $@
TILE_VIEW_INPUTS = $(TILE_FINAL)/crake_tile.odb $(call layout_inputs,crake_tile)

# Write each corner's timing view in a session of its own
define tile_timing_view
$(eval $(call content_sum,$(TILE_VIEWS)/$(1).sum,flow/write_views.tcl $(TILE_VIEWS)/crake_tile_$(1).spef $(TILE_MODEL_SDC)/crake_tile_func.sdc $(TILE_MODEL_SDC)/crake_tile_clocks.sdc $(TILE_VIEW_INPUTS),$(PNR_RUN)))
$(TILE_VIEWS)/crake_tile_$(1).lib: $(TILE_VIEWS)/$(1).sum
	@echo "views: crake_tile $(1) timing"
	@$(call layout_env,crake_tile) FLOW_CORNERS=$(1) FLOW_SDC=$(TILE_MODEL_SDC)/crake_tile_func.sdc \
	    FLOW_INPUT=$(TILE_FINAL)/crake_tile.odb FLOW_SPEF=$(TILE_VIEWS)/crake_tile_$(1).spef FLOW_OUTPUT=$$@ \
	    $(PNR_RUN) flow/write_views.tcl > $(TILE_VIEWS)/$(1).log 2>&1 || { tail -20 $(TILE_VIEWS)/$(1).log; exit 1; }
endef
$(eval $(call tile_timing_view,ss))
$(eval $(call tile_timing_view,ff))
$(eval $(call tile_timing_view,tt))
$(eval $(call shift_timing_views,crake_tile,$(TILE_FINAL)/crake_tile.odb,$(TILE_VIEWS),$(crake_tile_SDC_shift),,))

$(eval $(call content_sum,$(TILE_VIEWS)/abstract.sum,flow/write_abstract.tcl $(TILE_VIEW_INPUTS),$(PNR_RUN)))
$(TILE_VIEWS)/crake_tile.lef: $(TILE_VIEWS)/abstract.sum
	@echo "views: crake_tile abstract"
	@$(call layout_env,crake_tile) FLOW_BLOCKED_LAYERS="M1 M2 M3 M4 M5" \
	    FLOW_INPUT=$(TILE_FINAL)/crake_tile.odb FLOW_OUTPUT=$@ \
	    $(PNR_RUN) flow/write_abstract.tcl > $(TILE_VIEWS)/abstract.log 2>&1 || { tail -20 $(TILE_VIEWS)/abstract.log; exit 1; }
$(eval $(call routing_abstract,crake_tile,$(TILE_VIEWS)))

# Write each mode's constraints as the routed tile reads them
define tile_mode_view
$(eval $(call content_sum,$(TILE_VIEWS)/$(1).sum,flow/write_sdc.tcl $(crake_tile_SDC_$(1)) $(TILE_VIEWS)/crake_tile_ss.spef $(TILE_VIEW_INPUTS),$(PNR_RUN)))
$(TILE_VIEWS)/crake_tile_$(1).sdc: $(TILE_VIEWS)/$(1).sum
	@echo "views: crake_tile $(1) constraints"
	@$(call layout_env,crake_tile) FLOW_SDC=$(crake_tile_SDC_$(1)) FLOW_SPEF=$(TILE_VIEWS)/crake_tile_ss.spef \
	    FLOW_INPUT=$(TILE_FINAL)/crake_tile.odb FLOW_OUTPUT=$$@ \
	    $(PNR_RUN) flow/write_sdc.tcl > $(TILE_VIEWS)/$(1).log 2>&1 || { tail -20 $(TILE_VIEWS)/$(1).log; exit 1; }
endef
$(eval $(call tile_mode_view,func))
$(eval $(call tile_mode_view,shift))

# Scan chains as the final netlist holds them
$(eval $(call content_sum,$(TILE_VIEWS)/chains.sum,flow/write_chains.tcl $(TILE_VIEW_INPUTS),$(PNR_RUN)))
$(TILE_VIEWS)/crake_tile.chains: $(TILE_VIEWS)/chains.sum
	@echo "views: crake_tile scan chains"
	@$(call layout_env,crake_tile) FLOW_INPUT=$(TILE_FINAL)/crake_tile.odb FLOW_OUTPUT=$@ \
	    $(PNR_RUN) flow/write_chains.tcl > $(TILE_VIEWS)/chains.log 2>&1 || { tail -20 $(TILE_VIEWS)/chains.log; exit 1; }

.PHONY: crake_tile-views
crake_tile-views: $(TILE_VIEWS)/crake_tile_ss.lib $(TILE_VIEWS)/crake_tile_ff.lib $(TILE_VIEWS)/crake_tile_tt.lib $(TILE_VIEWS)/crake_tile.lef \
    $(TILE_VIEWS)/crake_tile_shift_ss.lib $(TILE_VIEWS)/crake_tile_shift_ff.lib $(TILE_VIEWS)/abstract/crake_tile.lef \
    $(TILE_VIEWS)/crake_tile.v $(foreach corner,ss tt ff,$(TILE_VIEWS)/crake_tile_$(corner).spef) \
    $(TILE_VIEWS)/crake_tile_func.sdc $(TILE_VIEWS)/crake_tile_shift.sdc $(TILE_VIEWS)/crake_tile.chains \
    $(TILE_FINAL)/crake_tile.gds

# Picture of the routed tile
$(eval $(call content_sum,$(TILE)/image.sum,$(TILE_FINAL)/crake_tile.def flow/save_image.tcl tools/tools.mk,$(VIEWER_RUN)))
$(TILE)/crake_tile.png: $(TILE)/image.sum
	@echo "image: crake_tile"
	@FLOW_LEFS= FLOW_INPUT=$(TILE_FINAL)/crake_tile.def FLOW_OUTPUT=$@ \
	    $(VIEWER_RUN) flow/save_image.tcl > $(TILE)/image.log 2>&1 || { tail -20 $(TILE)/image.log; exit 1; }

.PHONY: crake_tile-image
crake_tile-image: $(TILE)/crake_tile.png

# Equivalence of the placed netlist and the RTL, with scan held off and the
# scan outputs, which the RTL ties low, left out of both
TILE_EQUIV = $(TILE)/equivalence
$(eval $(call content_sum,$(TILE_EQUIV)/netlist.sum,$(TILE)/10_place_detail.odb flow/write_netlist.tcl $(call layout_inputs,crake_tile),$(PNR_RUN)))
$(TILE_EQUIV)/in/netlist.v: $(TILE_EQUIV)/netlist.sum
	@mkdir -p $(@D)
	@$(call layout_env,crake_tile) FLOW_DROP_PORTS='scan_out*' FLOW_INPUT=$(TILE)/10_place_detail.odb FLOW_OUTPUT=$@ \
	    $(PNR_RUN) flow/write_netlist.tcl > $(TILE_EQUIV)/netlist.log 2>&1 || { tail -20 $(TILE_EQUIV)/netlist.log; exit 1; }

$(eval $(call content_sum,$(TILE_EQUIV)/reference.sum,$(crake_tile_SOURCES) tools/tools.mk,$(call equiv_reference,crake_tile,in/reference.v,scan_out,$(SS_LIBERTY),$(crake_tile_SOURCES))))
$(TILE_EQUIV)/in/reference.v: $(TILE_EQUIV)/reference.sum
	@mkdir -p $(@D)
	@$(call equiv_reference,crake_tile,$@,scan_out,$(SS_LIBERTY),$(crake_tile_SOURCES)) > $(TILE_EQUIV)/reference.log 2>&1 \
	    || { tail -20 $(TILE_EQUIV)/reference.log; exit 1; }

$(eval $(call content_sum,$(TILE_EQUIV)/check.sum,$(TILE_EQUIV)/in/netlist.v $(TILE_EQUIV)/in/reference.v $(TILE)/synth/crake_tile.v tools/tools.mk,$(EQUIV_RUN)))
$(TILE_EQUIV)/passed: $(TILE_EQUIV)/check.sum
	@echo "equivalence: crake_tile placed netlist against the RTL"
	@rm -rf $(TILE_EQUIV)/in/stages $@
	@cp -r $(TILE)/synth/stages $(TILE_EQUIV)/in/stages
	@$(call equiv_job,$(TILE_EQUIV)/job.yaml,crake_tile,$(SS_LIBERTY),scan_en: 0)
	@cd "$$(realpath $(TILE_EQUIV))" && $(EQUIV_RUN) job.yaml > run.log 2>&1; \
	    status=$$?; tail -1 run.log; exit $$status
	@touch $@

.PHONY: crake_tile-equivalence
crake_tile-equivalence: $(TILE_EQUIV)/passed

# Checks for every landing: the tile placed and checked, then proved
.PHONY: crake_tile-ci
crake_tile-ci: crake_tile-check crake_tile-equivalence

.PHONY: clean
clean:
	rm -rf $(BUILD)/crake_tile

-include flow/crake_oce/rules.mk
-include flow/crake_oce_eco/rules.mk
-include flow/crake_oce_12tile/rules.mk

# Hold at FF on the routed level, by path class, in one mode
# $(call hold_report,LEVEL,MODE,SDC,FINAL,VIEWS)
define hold_report
$(eval $(call content_sum,$(BUILD)/$(1)/reports/hold_$(2).sum,$(4)/$(1).odb $(5)/$(1)_ff.spef flow/report_hold.tcl $(3) $(call layout_inputs,$(1)),$(PNR_RUN)))
$(BUILD)/$(1)/reports/hold_$(2)_ff.rpt: $(BUILD)/$(1)/reports/hold_$(2).sum
	@echo "report: $(1) hold $(2)"
	@$(call layout_env,$(1)) FLOW_CORNERS=ff FLOW_MODE=$(2) FLOW_SDC=$(3) FLOW_SPEF=$(5)/$(1)_ff.spef FLOW_HOLD_MARGIN=6 \
	    FLOW_INPUT=$(4)/$(1).odb FLOW_OUTPUT=$$@ \
	    $(PNR_RUN) flow/report_hold.tcl > $(BUILD)/$(1)/reports/hold_$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/reports/hold_$(2).log; exit 1; }
	@grep '^hold:' $(BUILD)/$(1)/reports/hold_$(2).log
endef
$(eval $(call hold_report,crake_tile,func,$(crake_tile_SDC_func),$(TILE_FINAL),$(TILE_VIEWS)))
$(eval $(call hold_report,crake_tile,shift,$(crake_tile_SDC_shift),$(TILE_FINAL),$(TILE_VIEWS)))
$(eval $(call hold_report,crake_oce,func,$(crake_oce_SDC_func),$(OCE_FINAL),$(OCE_VIEWS)))
$(eval $(call hold_report,crake_oce,shift,$(crake_oce_SDC_shift),$(OCE_FINAL),$(OCE_VIEWS)))

.PHONY: hold-reports
hold-reports: $(foreach level,crake_tile crake_oce,$(foreach mode,func shift,$(BUILD)/$(level)/reports/hold_$(mode)_ff.rpt))

include checks.mk
include own.mk
include handoff.mk
