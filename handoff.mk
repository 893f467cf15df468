# Hand-off set

HANDOFF = $(BUILD)/handoff
HANDOFF_LEVELS = crake_tile crake_oce
HANDOFF_VIEWS = views/crake_oce$(GRADE_SDC)
PYTHON ?= python3

# Timer of the read-back, and the periods of the core and the shift clock in ps
TIMER_RUN = sta -no_splash -exit
HANDOFF_PERIOD = $(if $(GRADE_SDC),833,937)
HANDOFF_SHIFT_PERIOD = 10000

# Kit files that the read-back loads beside each view
HANDOFF_KIT_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
handoff_kit_liberty = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(firstword $(wildcard $(LIBRARY)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))
HANDOFF_CORNER_ss = SS
HANDOFF_CORNER_ff = FF
handoff_kit_reference = $(firstword $(wildcard $(LIBRARY)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_2*.lib*))

# Copy every level's files into $(HANDOFF) and write the manifest. The top
# handed off is the ECO top, with the frozen top's names, and in the 1.2 GHz
# grade that grade's top.
HANDOFF_TOP = $(if $(GRADE_SDC),$(OCE),$(ECO))
HANDOFF_GRADE = $(if $(GRADE_SDC),--grade "1.2 GHz" --make-flags GRADE=$(GRADE),--grade "1.067 GHz") --committed crake_oce
.PHONY: handoff handoff-assemble
handoff-assemble: crake_tile-views $(notdir $(HANDOFF_TOP))-views
	@$(PYTHON) scripts/handoff_assemble.py --build $(BUILD) --output $(HANDOFF) \
	    --levels $(HANDOFF_LEVELS) $(HANDOFF_GRADE) --folder crake_oce=$(HANDOFF_TOP)

# Assemble, then read every view back. The released grade's set is followed
# by the 1.2 GHz grade's, in build/1200/handoff/, and then by the twelve-tile
# derivative's, in build/handoff_12tile/.
handoff: handoff-assemble
	@$(MAKE) --no-print-directory handoff-readback
ifeq ($(GRADE),1067)
	@$(MAKE) --no-print-directory GRADE=1200 handoff
	@$(MAKE) --no-print-directory handoff-12tile
endif

# Read-back commands, on the set in folder SET
#
# $(call handoff_liberty,SET,LEVEL,CORNER,CONSTANT_PORTS,LINK_OPTIONS)
handoff_liberty = $(PYTHON) scripts/handoff_readback.py liberty --level $(2) --corner $(3) \
    --liberty $(1)/$(2)/lib/$(2)_$(3).lib --netlist $(1)/$(2)/netlist/$(2).v --constant-ports $(foreach port,$(4),'$(port)') $(5) \
    --kit-liberty $(call handoff_kit_liberty,$(HANDOFF_CORNER_$(3))) $(crake_oce_SRAM_LIBERTY) \
    --kit-reference $(call handoff_kit_reference,$(HANDOFF_CORNER_$(3))) \
    --period $(HANDOFF_PERIOD) --timer '$(TIMER_RUN)' --script scripts/readback_timer.tcl --build $(1)/readback/$(2)

# A shift view is timed at the shift clock, and the scan ports must have
# their arcs through every instance
# $(call handoff_shift_liberty,SET,LEVEL,CORNER,CONSTANT_PORTS,LINK_OPTIONS)
handoff_shift_liberty = $(PYTHON) scripts/handoff_readback.py liberty --level $(2) --corner $(3) --mode shift \
    --liberty $(1)/$(2)/lib/$(2)_shift_$(3).lib --netlist $(1)/$(2)/netlist/$(2).v \
    --constant-ports $(foreach port,$(4),'$(port)') --arc-ports scan_en scan_in scan_out $(5) \
    --kit-liberty $(call handoff_kit_liberty,$(HANDOFF_CORNER_$(3))) $(crake_oce_SRAM_LIBERTY) \
    --kit-reference $(call handoff_kit_reference,$(HANDOFF_CORNER_$(3))) \
    --period $(HANDOFF_SHIFT_PERIOD) --timer '$(TIMER_RUN)' --script scripts/readback_timer.tcl --build $(1)/readback/$(2)

# $(call handoff_timing,SET,LEVEL,CORNER,MODE,BLOCK_LIBERTY)
handoff_timing = $(PYTHON) scripts/handoff_readback.py timing --level $(2) --corner $(3) --mode $(4) \
    --netlist $(1)/$(2)/netlist/$(2).v --spef $(1)/$(2)/spef/$(2)_$(3).spef \
    --sdc $(1)/$(2)/sdc/$(2)_$(4).sdc --block-liberty $(5) \
    --kit-liberty $(call handoff_kit_liberty,$(HANDOFF_CORNER_$(3))) $(crake_oce_SRAM_LIBERTY) \
    --timer '$(TIMER_RUN)' --script scripts/readback_timing.tcl --build $(1)/readback/$(2)

# $(call handoff_db,SET,LEVEL,DEF,MACRO_LEFS)
handoff_db = $(PYTHON) scripts/handoff_readback.py db --level $(2) --odb $(1)/$(2)/db/$(2).odb --def $(3) \
    --netlist $(1)/$(2)/netlist/$(2).v --kit-lef $(HANDOFF_KIT_LEF) --macro-lef $(4) \
    --layout '$(PNR_RUN)' --script scripts/readback_db.tcl --build $(1)/readback/$(2)

# $(call handoff_lef,SET,LEVEL,LEF,BLOCKED_LAYERS)
handoff_lef = $(PYTHON) scripts/handoff_readback.py lef --level $(2) --lef $(3) \
    --netlist $(1)/$(2)/netlist/$(2).v --def $(1)/$(2)/db/$(2).def --blocked-layers $(4) \
    --kit-lef $(HANDOFF_KIT_LEF) --layout '$(PNR_RUN)' --script scripts/readback_lef.tcl --build $(1)/readback/$(2)

# $(call handoff_gds,SET,LEVEL,GDS)
handoff_gds = $(PYTHON) scripts/handoff_readback.py gds --level $(2) --gds $(3) --lef $(1)/$(2)/lef/$(2).lef

# $(call handoff_chains,LEVEL,CHAINS,NETLISTS)
handoff_chains = $(PYTHON) scripts/handoff_readback.py chains --level $(1) --chains $(2) --netlists $(3) --max-length 300

# The tile's timing views are linked into the top's netlist, where it stands
# once for each tile. The top's are linked into a socket. scan_en is held at 0
# in functional mode, so it has no arc in the functional views, and bit 63 of
# the result word is tied low, so it has none in any view.
# $(call handoff_tile_link,SET,TOP,INSTANCES)
handoff_tile_link = --link-netlist $(1)/$(2)/netlist/$(2).v --link-top $(2) --instances $(3)
handoff_top_macro_lef = $(1)/crake_tile/lef/crake_tile.lef $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram_256x64.lef
handoff_tile_netlists = $(1)/crake_tile/netlist/crake_tile.v
handoff_top_netlists = $(1)/$(2)/netlist/$(2).v $(call handoff_tile_netlists,$(1))
HANDOFF_TILE_LINK = $(call handoff_tile_link,$(HANDOFF),crake_oce,16)
HANDOFF_TILE_BLOCKED = M1 M2 M3 M4 M5
HANDOFF_OCE_BLOCKED = M1 M2 M3 M4 M5 M6 M7
HANDOFF_OCE_NETLISTS = $(call handoff_top_netlists,$(HANDOFF),crake_oce)

# The top's shift constraints are timed on the tile's shift views
HANDOFF_TILE_LIB_func = crake_tile
HANDOFF_TILE_LIB_shift = crake_tile_shift

# $(call handoff_run,PREFIX,SET,NAME,COMMAND)
define handoff_run
.PHONY: $(1)-run-$(3)
$(1)-run-$(3):
	@mkdir -p $(2)/logs $(2)/status
	@rm -f $(2)/status/$(3)
	@{ $(4); } 2>&1 | tee $(2)/logs/$(3).log; echo $$$${PIPESTATUS[0]} > $(2)/status/$(3)
endef

# $(call handoff_runs,TOP)
handoff_runs = liberty-ss-crake_tile liberty-ff-crake_tile liberty-ss-$(1) liberty-ff-$(1) \
    $(foreach corner,ss ff,$(foreach level,crake_tile $(1),liberty-shift-$(corner)-$(level))) \
    $(foreach corner,ss ff,$(foreach mode,func shift,$(foreach level,crake_tile $(1),timing-$(corner)-$(mode)-$(level)))) \
    db-crake_tile db-$(1) lef-crake_tile lef-$(1) gds-crake_tile gds-$(1) chains-crake_tile chains-$(1)

# Every read-back of the set in SET, whose top TOP holds INSTANCES tiles, as
# targets PREFIX-run-NAME, and PREFIX-readback, which runs them all
# $(call handoff_readbacks,PREFIX,SET,TOP,INSTANCES)
define handoff_readbacks
$(eval $(call handoff_run,$(1),$(2),liberty-ss-crake_tile,$(call handoff_liberty,$(2),crake_tile,ss,scan_en,$(call handoff_tile_link,$(2),$(3),$(4)))))
$(eval $(call handoff_run,$(1),$(2),liberty-ff-crake_tile,$(call handoff_liberty,$(2),crake_tile,ff,scan_en,$(call handoff_tile_link,$(2),$(3),$(4)))))
$(eval $(call handoff_run,$(1),$(2),liberty-ss-$(3),$(call handoff_liberty,$(2),$(3),ss,scan_en out_data[63],)))
$(eval $(call handoff_run,$(1),$(2),liberty-ff-$(3),$(call handoff_liberty,$(2),$(3),ff,scan_en out_data[63],)))
$(foreach corner,ss ff,\
    $(eval $(call handoff_run,$(1),$(2),liberty-shift-$(corner)-crake_tile,$(call handoff_shift_liberty,$(2),crake_tile,$(corner),,$(call handoff_tile_link,$(2),$(3),$(4)))))\
    $(eval $(call handoff_run,$(1),$(2),liberty-shift-$(corner)-$(3),$(call handoff_shift_liberty,$(2),$(3),$(corner),out_data[63],))))
$(foreach corner,ss ff,$(foreach mode,func shift,\
    $(eval $(call handoff_run,$(1),$(2),timing-$(corner)-$(mode)-crake_tile,$(call handoff_timing,$(2),crake_tile,$(corner),$(mode),)))\
    $(eval $(call handoff_run,$(1),$(2),timing-$(corner)-$(mode)-$(3),\
        $(call handoff_timing,$(2),$(3),$(corner),$(mode),$(2)/crake_tile/lib/$(HANDOFF_TILE_LIB_$(mode))_$(corner).lib)))))
$(eval $(call handoff_run,$(1),$(2),db-crake_tile,$(call handoff_db,$(2),crake_tile,$(2)/crake_tile/db/crake_tile.def,)))
$(eval $(call handoff_run,$(1),$(2),db-$(3),$(call handoff_db,$(2),$(3),$(2)/$(3)/db/$(3).def,$(call handoff_top_macro_lef,$(2)))))
$(eval $(call handoff_run,$(1),$(2),lef-crake_tile,$(call handoff_lef,$(2),crake_tile,$(2)/crake_tile/lef/crake_tile.lef,$(HANDOFF_TILE_BLOCKED))))
$(eval $(call handoff_run,$(1),$(2),lef-$(3),$(call handoff_lef,$(2),$(3),$(2)/$(3)/lef/$(3).lef,$(HANDOFF_OCE_BLOCKED))))
$(eval $(call handoff_run,$(1),$(2),gds-crake_tile,$(call handoff_gds,$(2),crake_tile,$(2)/crake_tile/gds/crake_tile.gds)))
$(eval $(call handoff_run,$(1),$(2),gds-$(3),$(call handoff_gds,$(2),$(3),$(2)/$(3)/gds/$(3).gds)))
$(eval $(call handoff_run,$(1),$(2),chains-crake_tile,$(call handoff_chains,crake_tile,$(2)/crake_tile/scan/crake_tile.chains,$(call handoff_tile_netlists,$(2)))))
$(eval $(call handoff_run,$(1),$(2),chains-$(3),$(call handoff_chains,$(3),$(2)/$(3)/scan/$(3).chains,$(call handoff_top_netlists,$(2),$(3)))))

HANDOFF_READBACKS += $(1)-readback
.PHONY: $(1)-readback
$(1)-readback: HANDOFF_SET = $(2)
$(1)-readback: HANDOFF_SET_RUNS = $(call handoff_runs,$(3))
$(1)-readback: $(addprefix $(1)-run-,$(call handoff_runs,$(3)))
endef

$(eval $(call handoff_readbacks,handoff,$(HANDOFF),crake_oce,16))

# The twelve-tile derivative's set: the released tile, and the top
# crake_oce_12tile with twelve instances of it. It has no committed views.
ifeq ($(GRADE),1067)
HANDOFF_12TILE = $(BUILD)/handoff_12tile
.PHONY: handoff-12tile handoff-12tile-assemble
handoff-12tile-assemble: crake_tile-views crake_oce_12tile-views
	@$(PYTHON) scripts/handoff_assemble.py --build $(BUILD) --output $(HANDOFF_12TILE) \
	    --levels crake_tile crake_oce_12tile --grade "1.067 GHz" --title "crake-oce twelve-tile hand-off set"

handoff-12tile: handoff-12tile-assemble
	@$(MAKE) --no-print-directory handoff-12tile-readback

$(eval $(call handoff_readbacks,handoff-12tile,$(HANDOFF_12TILE),crake_oce_12tile,12))
endif

# Give every read-back's verdict, also kept in the set's READBACK. Each
# read-back runs even after another has failed, and the last line gives the
# verdict of the set.
$(HANDOFF_READBACKS):
	@failed=0; { for run in $(HANDOFF_SET_RUNS); do \
	    status=$$(cat $(HANDOFF_SET)/status/$$run 2>/dev/null || echo 1); \
	    if [ "$$status" -eq 0 ]; then echo "handoff: $$run PASS"; else echo "handoff: $$run FAIL"; fi; done; } \
	    | tee $(HANDOFF_SET)/READBACK; \
	    if grep -q FAIL $(HANDOFF_SET)/READBACK; then echo "HANDOFF FAIL" | tee -a $(HANDOFF_SET)/READBACK; exit 1; fi; \
	    echo "HANDOFF PASS" | tee -a $(HANDOFF_SET)/READBACK

# Copy the top's abstract, timing views and chains into the repository, from
# the hand-off set that make handoff assembles. The cell is named crake_oce in
# both grades, and the folder tells them apart: views/crake_oce/ holds the
# released grade, views/crake_oce_1200/ the 1.2 GHz grade.
HANDOFF_COMMITTED_FILES = lef/crake_oce.lef lib/crake_oce_ss.lib lib/crake_oce_ff.lib \
    lib/crake_oce_shift_ss.lib lib/crake_oce_shift_ff.lib scan/crake_oce.chains
.PHONY: handoff-commit
handoff-commit: handoff-assemble
	@mkdir -p $(HANDOFF_VIEWS)
	@for file in $(HANDOFF_COMMITTED_FILES); do \
	    cp $(HANDOFF)/crake_oce/$$file $(HANDOFF_VIEWS)/ && echo "handoff: $(HANDOFF_VIEWS)/$$(basename $$file)"; done

# The sign-off of each grade's top compares the committed views with the
# hand-off copies ([[rebuilt]]), so make signoff assembles the set before it
ifeq ($(GRADE),1067)
signoff-crake_oce_eco: handoff-assemble
else
signoff-crake_oce_1200: handoff-assemble
endif

# Deliberate faults
#
# Each handoff-fault-NAME target runs one read-back on a broken copy of a
# view, made in $(HANDOFF)/faults/ by a script in tests/faults/, and passes
# only when the read-back fails with the expected line.
HANDOFF_FAULTS = $(HANDOFF)/faults

# $(call handoff_expect_fail,NAME,EXPECTED,COMMAND)
define handoff_expect_fail
{ $(3); } 2>&1 | tee $(HANDOFF_FAULTS)/$(1).log; status=$${PIPESTATUS[0]}; \
    if [ $$status -eq 1 ] && grep -q -F -- '$(2)' $(HANDOFF_FAULTS)/$(1).log; then echo "fault: $(1) caught"; \
    else echo "fault: $(1) missed, status $$status"; exit 1; fi
endef

.PHONY: handoff-faults handoff-fault-lef handoff-fault-liberty handoff-fault-gds handoff-fault-chains \
    handoff-fault-timing handoff-fault-db handoff-fault-lef-implants handoff-fault-shift-liberty
handoff-faults: handoff-fault-lef handoff-fault-liberty handoff-fault-gds handoff-fault-chains \
    handoff-fault-timing handoff-fault-db handoff-fault-lef-implants handoff-fault-shift-liberty

# The tile's abstract without the pin box_valid
handoff-fault-lef:
	@mkdir -p $(HANDOFF_FAULTS)
	@$(PYTHON) tests/faults/handoff_drop_lef_pin.py $(HANDOFF)/crake_tile/lef/crake_tile.lef $(HANDOFF_FAULTS)/crake_tile.lef box_valid
	@$(call handoff_expect_fail,lef,FAIL no pin box_valid,\
	    $(call handoff_lef,$(HANDOFF),crake_tile,$(HANDOFF_FAULTS)/crake_tile.lef,$(HANDOFF_TILE_BLOCKED)))

# The tile's abstract as the layout tool wrote it, with obstructions on the
# threshold implants
handoff-fault-lef-implants:
	@mkdir -p $(HANDOFF_FAULTS)
	@cp $(BUILD)/crake_tile/views/crake_tile.lef $(HANDOFF_FAULTS)/crake_tile_implants.lef
	@$(call handoff_expect_fail,lef-implants,FAIL obstruction on LVTN,\
	    $(call handoff_lef,$(HANDOFF),crake_tile,$(HANDOFF_FAULTS)/crake_tile_implants.lef,$(HANDOFF_TILE_BLOCKED)))

# The tile's functional slow view in place of its shift view, so scan_en has no arcs
handoff-fault-shift-liberty:
	@mkdir -p $(HANDOFF_FAULTS)/lib
	@cp $(HANDOFF)/crake_tile/lib/crake_tile_ss.lib $(HANDOFF_FAULTS)/lib/crake_tile_shift_ss.lib
	@$(call handoff_expect_fail,shift-liberty,FAIL input scan_en has no setup_rising arc from clk,\
	    $(subst $(HANDOFF)/crake_tile/lib/,$(HANDOFF_FAULTS)/lib/,$(call handoff_shift_liberty,$(HANDOFF),crake_tile,ss,,$(HANDOFF_TILE_LINK))))

# The tile's slow timing view without the pin box_valid, linked into the top
handoff-fault-liberty:
	@mkdir -p $(HANDOFF_FAULTS)/lib
	@$(PYTHON) tests/faults/handoff_drop_liberty_pin.py $(HANDOFF)/crake_tile/lib/crake_tile_ss.lib \
	    $(HANDOFF_FAULTS)/lib/crake_tile_ss.lib box_valid
	@$(call handoff_expect_fail,liberty,port box_valid not found,\
	    $(subst $(HANDOFF)/crake_tile/lib/,$(HANDOFF_FAULTS)/lib/,$(call handoff_liberty,$(HANDOFF),crake_tile,ss,scan_en,$(HANDOFF_TILE_LINK))))

# The tile's GDS without the pin shapes of box_valid
handoff-fault-gds:
	@mkdir -p $(HANDOFF_FAULTS)
	@$(PYTHON) tests/faults/handoff_drop_gds_pin.py $(HANDOFF)/crake_tile/gds/crake_tile.gds \
	    $(HANDOFF)/crake_tile/lef/crake_tile.lef $(HANDOFF_FAULTS)/crake_tile.gds box_valid
	@$(call handoff_expect_fail,gds,have no pin shape in the GDS,\
	    $(call handoff_gds,$(HANDOFF),crake_tile,$(HANDOFF_FAULTS)/crake_tile.gds))

# Two neighbouring flops of one of the top's own chains swapped
handoff-fault-chains:
	@mkdir -p $(HANDOFF_FAULTS)
	@$(PYTHON) tests/faults/handoff_swap_flops.py $(HANDOFF)/crake_oce/scan/crake_oce.chains $(HANDOFF_FAULTS)/crake_oce.chains 140 100
	@$(call handoff_expect_fail,chains,first apart at position 100,\
	    $(call handoff_chains,crake_oce,$(HANDOFF_FAULTS)/crake_oce.chains,$(HANDOFF_OCE_NETLISTS)))

# The tile's functional constraints with a delay on a port that it lacks
handoff-fault-timing:
	@mkdir -p $(HANDOFF_FAULTS)/sdc
	@$(PYTHON) tests/faults/handoff_sdc_missing_port.py $(HANDOFF)/crake_tile/sdc/crake_tile_func.sdc \
	    $(HANDOFF_FAULTS)/sdc/crake_tile_func.sdc box_spare
	@$(call handoff_expect_fail,timing,FAIL constraints section,\
	    $(subst $(HANDOFF)/crake_tile/sdc/,$(HANDOFF_FAULTS)/sdc/,$(call handoff_timing,$(HANDOFF),crake_tile,ss,func,)))

# The tile's DEF without one of its fill cells
handoff-fault-db:
	@mkdir -p $(HANDOFF_FAULTS)
	@$(PYTHON) tests/faults/handoff_drop_def_component.py $(HANDOFF)/crake_tile/db/crake_tile.def \
	    $(HANDOFF_FAULTS)/crake_tile.def FILLER
	@$(call handoff_expect_fail,db,FAIL instances,\
	    $(call handoff_db,$(HANDOFF),crake_tile,$(HANDOFF_FAULTS)/crake_tile.def,))
