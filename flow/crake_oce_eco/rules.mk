# Top level after the ECOs
#
# The frozen top (flow/crake_oce/rules.mk) is built and signed off unchanged.
# This level starts from its final database and makes each ECO in a scripted
# stage of its own: the scan-shift guard of the SRAM enables, then the pose
# store's write-ready mend.

ECO = $(BUILD)/crake_oce_eco
ECO_PATCHES = eco/sram_shift_guard.patch eco/pose_write_ready.patch

# Copy the frozen RTL and apply the ECO patches to the copy, in order
ECO_RTL = $(ECO)/rtl
ECO_RTL_SOURCES = $(patsubst rtl/%,$(ECO_RTL)/%,$(sort $(wildcard rtl/*.v)))
$(eval $(call content_sum,$(ECO)/rtl.sum,$(sort $(wildcard rtl/*.v)) $(ECO_PATCHES),patch -p1))
$(ECO_RTL)/.patched: $(ECO)/rtl.sum
	@echo "eco: patch a copy of the RTL with $(ECO_PATCHES)"
	@rm -rf $(ECO)/rtl.work && mkdir -p $(ECO)/rtl.work
	@cp -r rtl $(ECO)/rtl.work/
	@cd $(ECO)/rtl.work && for patch in $(ECO_PATCHES); do \
	    patch -s -p1 < $(CURDIR)/$$patch || exit 1; done
	@rm -rf $(ECO_RTL) && mv $(ECO)/rtl.work/rtl $(ECO_RTL) && rmdir $(ECO)/rtl.work
	@touch $@
$(ECO_RTL_SOURCES): $(ECO_RTL)/.patched ;

.PHONY: crake_oce_eco-rtl
crake_oce_eco-rtl: $(ECO_RTL)/.patched

# Synthesize the patched copy as the frozen top is synthesized. The netlist is
# the reference of the ECO level's equivalence check, and is not placed.
crake_oce_eco_SOURCES = $(filter-out $(ECO_RTL)/crake_tile_%.v,$(ECO_RTL_SOURCES))
$(eval $(call content_sum,$(ECO)/synth.sum,$(crake_oce_eco_SOURCES) $(crake_oce_SYNTH_SDC) $(crake_oce_SDC_FILES) $(crake_oce_VIEWS_SS) tools/synth.tcl tools/tools.mk,SYNTH_TOP=crake_oce SYNTH_SDC=$(crake_oce_SYNTH_SDC) SYNTH_BLACKBOXES=$(crake_oce_BLACKBOXES) $(SYNTH_RUN)))
$(ECO)/synth/crake_oce.v: $(ECO)/synth.sum
	@echo "synthesis: crake_oce_eco"
	@rm -rf $(ECO)/synth
	@SYNTH_TOP=crake_oce SYNTH_OUT=$(ECO)/synth SYNTH_SDC=$(crake_oce_SYNTH_SDC) \
	    SYNTH_SOURCES="$(crake_oce_eco_SOURCES)" SYNTH_VIEWS="$(crake_oce_VIEWS_SS)" SYNTH_BLACKBOXES="$(crake_oce_BLACKBOXES)" \
	    $(SYNTH_RUN) > $(ECO)/synth.log 2>&1 || { tail -20 $(ECO)/synth.log; exit 1; }; \
	    echo "synthesis: crake_oce_eco took $$SECONDS s"

.PHONY: crake_oce_eco-synth
crake_oce_eco-synth: $(ECO)/synth/crake_oce.v

# Guard stage on the frozen top's final database: the guard cells beside each
# SRAM's enable pins, the changed nets routed again, and the rows refilled
ECO_START = $(OCE_FINAL)/crake_oce.odb
$(eval $(call content_sum,$(ECO)/1_guard.sum,$(ECO_START) flow/crake_oce_eco/guard.tcl flow/stage_figures.tcl flow/extract.tcl $(call layout_inputs,crake_oce),$(call layout_env,crake_oce) $(PNR_RUN)))
$(ECO)/1_guard.odb: $(ECO)/1_guard.sum
	@echo "layout: crake_oce_eco 1_guard"
	@$(call layout_env,crake_oce) FLOW_INPUT=$(ECO_START) FLOW_OUTPUT=$(ECO)/1_guard \
	    $(PNR_RUN) flow/crake_oce_eco/guard.tcl > $(ECO)/1_guard.log 2>&1 || { tail -20 $(ECO)/1_guard.log; exit 1; }; \
	    echo "layout: crake_oce_eco 1_guard took $$SECONDS s"
	@grep '^guard:' $(ECO)/1_guard.log

.PHONY: crake_oce_eco-guard
crake_oce_eco-guard: $(ECO)/1_guard.odb

# Write-ready stage on the guarded database: the pending-write flag's readers
# in the ingress and the pending register moved to a new ready signal, and
# the changed nets routed again
$(eval $(call content_sum,$(ECO)/2_pose.sum,$(ECO)/1_guard.odb flow/crake_oce_eco/pose.tcl flow/stage_figures.tcl flow/extract.tcl $(call layout_inputs,crake_oce),$(call layout_env,crake_oce) $(PNR_RUN)))
$(ECO)/2_pose.odb: $(ECO)/2_pose.sum
	@echo "layout: crake_oce_eco 2_pose"
	@$(call layout_env,crake_oce) FLOW_INPUT=$(ECO)/1_guard.odb FLOW_OUTPUT=$(ECO)/2_pose \
	    $(PNR_RUN) flow/crake_oce_eco/pose.tcl > $(ECO)/2_pose.log 2>&1 || { tail -20 $(ECO)/2_pose.log; exit 1; }; \
	    echo "layout: crake_oce_eco 2_pose took $$SECONDS s"
	@grep '^pose:' $(ECO)/2_pose.log

.PHONY: crake_oce_eco-pose
crake_oce_eco-pose: $(ECO)/2_pose.odb

# Final database and DEF, with the hand-off netlist and each corner's parasitics
ECO_FINAL = $(ECO)/final
ECO_VIEWS = $(ECO)/views
$(eval $(call content_sum,$(ECO_FINAL)/crake_oce.sum,$(ECO)/2_pose.odb flow/write_final.tcl $(call layout_inputs,crake_oce),$(call layout_env,crake_oce) $(PNR_RUN)))
$(ECO_FINAL)/crake_oce.odb: $(ECO_FINAL)/crake_oce.sum
	@echo "layout: crake_oce_eco final"
	@mkdir -p $(ECO_VIEWS)
	@$(call layout_env,crake_oce) FLOW_INPUT=$(ECO)/2_pose.odb FLOW_OUTPUT=$(ECO_FINAL)/crake_oce FLOW_VIEWS=$(ECO_VIEWS)/crake_oce \
	    $(PNR_RUN) flow/write_final.tcl > $(ECO_FINAL)/crake_oce.log 2>&1 || { tail -20 $(ECO_FINAL)/crake_oce.log; exit 1; }
$(ECO_FINAL)/crake_oce.def $(ECO_VIEWS)/crake_oce.v $(foreach corner,ss tt ff,$(ECO_VIEWS)/crake_oce_$(corner).spef): $(ECO_FINAL)/crake_oce.odb ;

# GDS, merged as the frozen top's
$(eval $(call content_sum,$(ECO_FINAL)/gds.sum,$(ECO_FINAL)/crake_oce.def $(OCE_TILE_FINAL)/crake_tile.gds $(crake_oce_LEFS) flow/write_gds.py tools/tools.mk,$(OCE_GDS_ENV) $(GDS_RUN)))
$(ECO_FINAL)/crake_oce.gds: $(ECO_FINAL)/gds.sum
	@echo "gds: crake_oce_eco"
	@$(OCE_GDS_ENV) FLOW_INPUT=$(ECO_FINAL)/crake_oce.def FLOW_OUTPUT=$@ \
	    $(GDS_RUN) flow/write_gds.py > $(ECO_FINAL)/gds.log 2>&1 || { tail -20 $(ECO_FINAL)/gds.log; exit 1; }

.PHONY: crake_oce_eco-final crake_oce_eco-gds
crake_oce_eco-final: $(ECO_FINAL)/crake_oce.odb
crake_oce_eco-gds: $(ECO_FINAL)/crake_oce.gds

# Hand-off views, written as the frozen top's
ECO_VIEW_INPUTS = $(ECO_FINAL)/crake_oce.odb $(call layout_inputs,crake_oce)

define eco_timing_view
$(eval $(call content_sum,$(ECO_VIEWS)/$(1).sum,flow/write_views.tcl $(ECO_VIEWS)/crake_oce_$(1).spef $(OCE_MODEL_SDC)/crake_oce_func.sdc $(OCE_MODEL_SDC)/crake_oce_clocks.sdc $(ECO_VIEW_INPUTS),$(PNR_RUN)))
$(ECO_VIEWS)/crake_oce_$(1).lib: $(ECO_VIEWS)/$(1).sum
	@echo "views: crake_oce_eco $(1) timing"
	@$(call layout_env,crake_oce) FLOW_CORNERS=$(1) FLOW_SDC=$(OCE_MODEL_SDC)/crake_oce_func.sdc \
	    FLOW_INPUT=$(ECO_FINAL)/crake_oce.odb FLOW_SPEF=$(ECO_VIEWS)/crake_oce_$(1).spef FLOW_OUTPUT=$$@ \
	    $(PNR_RUN) flow/write_views.tcl > $(ECO_VIEWS)/$(1).log 2>&1 || { tail -20 $(ECO_VIEWS)/$(1).log; exit 1; }
endef
$(eval $(call eco_timing_view,ss))
$(eval $(call eco_timing_view,ff))

$(eval $(call content_sum,$(ECO_VIEWS)/abstract.sum,flow/write_abstract.tcl $(ECO_VIEW_INPUTS),$(PNR_RUN)))
$(ECO_VIEWS)/crake_oce.lef: $(ECO_VIEWS)/abstract.sum
	@echo "views: crake_oce_eco abstract"
	@$(call layout_env,crake_oce) FLOW_BLOCKED_LAYERS="M1 M2 M3 M4 M5 M6 M7" \
	    FLOW_INPUT=$(ECO_FINAL)/crake_oce.odb FLOW_OUTPUT=$@ \
	    $(PNR_RUN) flow/write_abstract.tcl > $(ECO_VIEWS)/abstract.log 2>&1 || { tail -20 $(ECO_VIEWS)/abstract.log; exit 1; }

define eco_mode_view
$(eval $(call content_sum,$(ECO_VIEWS)/$(1).sum,flow/write_sdc.tcl $(crake_oce_SDC_$(1)) $(ECO_VIEWS)/crake_oce_ss.spef $(ECO_VIEW_INPUTS),$(PNR_RUN)))
$(ECO_VIEWS)/crake_oce_$(1).sdc: $(ECO_VIEWS)/$(1).sum
	@echo "views: crake_oce_eco $(1) constraints"
	@$(call layout_env,crake_oce) FLOW_SDC=$(crake_oce_SDC_$(1)) FLOW_SPEF=$(ECO_VIEWS)/crake_oce_ss.spef \
	    FLOW_INPUT=$(ECO_FINAL)/crake_oce.odb FLOW_OUTPUT=$$@ \
	    $(PNR_RUN) flow/write_sdc.tcl > $(ECO_VIEWS)/$(1).log 2>&1 || { tail -20 $(ECO_VIEWS)/$(1).log; exit 1; }
endef
$(eval $(call eco_mode_view,func))
$(eval $(call eco_mode_view,shift))

$(eval $(call content_sum,$(ECO_VIEWS)/chains.sum,flow/write_chains.tcl $(OCE_TILE_VIEWS)/crake_tile.chains $(ECO_VIEW_INPUTS),$(OCE_CHAINS_ENV) $(PNR_RUN)))
$(ECO_VIEWS)/crake_oce.chains: $(ECO_VIEWS)/chains.sum
	@echo "views: crake_oce_eco scan chains"
	@$(call layout_env,crake_oce) $(OCE_CHAINS_ENV) FLOW_INPUT=$(ECO_FINAL)/crake_oce.odb FLOW_OUTPUT=$@ \
	    $(PNR_RUN) flow/write_chains.tcl > $(ECO_VIEWS)/chains.log 2>&1 || { tail -20 $(ECO_VIEWS)/chains.log; exit 1; }

.PHONY: crake_oce_eco-views
crake_oce_eco-views: $(ECO_VIEWS)/crake_oce_ss.lib $(ECO_VIEWS)/crake_oce_ff.lib $(ECO_VIEWS)/crake_oce.lef \
    $(ECO_VIEWS)/crake_oce.v $(foreach corner,ss tt ff,$(ECO_VIEWS)/crake_oce_$(corner).spef) \
    $(ECO_VIEWS)/crake_oce_func.sdc $(ECO_VIEWS)/crake_oce_shift.sdc $(ECO_VIEWS)/crake_oce.chains \
    $(ECO_FINAL)/crake_oce.gds

# Picture of the routed ECO top
$(eval $(call content_sum,$(ECO)/routed_image.sum,$(ECO_FINAL)/crake_oce.def flow/crake_oce/image.tcl $(crake_oce_LEFS) tools/tools.mk,$(VIEWER_RUN)))
$(ECO)/crake_oce_routed.png: $(ECO)/routed_image.sum
	@echo "image: crake_oce_eco routed"
	@FLOW_LEFS="$(crake_oce_LEFS)" FLOW_INPUT=$(ECO_FINAL)/crake_oce.def FLOW_OUTPUT=$@ \
	    $(VIEWER_RUN) flow/crake_oce/image.tcl > $(ECO)/routed_image.log 2>&1 || { tail -20 $(ECO)/routed_image.log; exit 1; }

.PHONY: crake_oce_eco-image
crake_oce_eco-image: $(ECO)/crake_oce_routed.png

# Hold the ECO top to the placement, constraint and chain checks
.PHONY: crake_oce_eco-check-routed
crake_oce_eco-check-routed: $(ECO_FINAL)/crake_oce.odb
	@mkdir -p $(ECO)/checks
	@$(call layout_env,crake_oce) FLOW_SDC=$(crake_oce_SDC_func) FLOW_INPUT=$< \
	    $(PNR_RUN) flow/check_placed.tcl > $(ECO)/checks/routed.log 2>&1; \
	    status=$$?; grep -E '^check: ' $(ECO)/checks/routed.log; \
	    if [ $$status -ne 0 ]; then tail -40 $(ECO)/checks/routed.log; echo "check: crake_oce_eco routed failed"; exit 1; fi

# Shift-mode views on the tile's shift views, and the abstract as handed off
$(eval $(call shift_timing_views,crake_oce,$(ECO_FINAL)/crake_oce.odb,$(ECO_VIEWS),$(crake_oce_SDC_shift),\
    $(OCE_TILE_VIEWS)/crake_tile_shift_ss.lib $(crake_oce_SRAM_LIBERTY),$(OCE_TILE_VIEWS)/crake_tile_shift_ff.lib $(crake_oce_SRAM_LIBERTY)))
$(eval $(call routing_abstract,crake_oce,$(ECO_VIEWS)))
crake_oce_eco-views: $(ECO_VIEWS)/crake_oce_shift_ss.lib $(ECO_VIEWS)/crake_oce_shift_ff.lib $(ECO_VIEWS)/abstract/crake_oce.lef
