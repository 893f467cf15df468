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

# Assemble, then read every view back. Each read-back runs even after another
# has failed, and the last line gives the verdict. The released grade's set
# is followed by the 1.2 GHz grade's, in build/1200/handoff/.
handoff: handoff-assemble
	@$(MAKE) --no-print-directory handoff-readback
ifeq ($(GRADE),1067)
	@$(MAKE) --no-print-directory GRADE=1200 handoff
endif

# Read-back commands
#
# $(call handoff_liberty,LEVEL,CORNER,CONSTANT_PORTS,LINK_OPTIONS)
handoff_liberty = $(PYTHON) scripts/handoff_readback.py liberty --level $(1) --corner $(2) \
    --liberty $(HANDOFF)/$(1)/lib/$(1)_$(2).lib --netlist $(HANDOFF)/$(1)/netlist/$(1).v --constant-ports $(foreach port,$(3),'$(port)') $(4) \
    --kit-liberty $(call handoff_kit_liberty,$(HANDOFF_CORNER_$(2))) $(crake_oce_SRAM_LIBERTY) \
    --kit-reference $(call handoff_kit_reference,$(HANDOFF_CORNER_$(2))) \
    --period $(HANDOFF_PERIOD) --timer '$(TIMER_RUN)' --script scripts/readback_timer.tcl --build $(HANDOFF)/readback/$(1)

# A shift view is timed at the shift clock, and the scan ports must have
# their arcs through every instance
# $(call handoff_shift_liberty,LEVEL,CORNER,CONSTANT_PORTS,LINK_OPTIONS)
handoff_shift_liberty = $(PYTHON) scripts/handoff_readback.py liberty --level $(1) --corner $(2) --mode shift \
    --liberty $(HANDOFF)/$(1)/lib/$(1)_shift_$(2).lib --netlist $(HANDOFF)/$(1)/netlist/$(1).v \
    --constant-ports $(foreach port,$(3),'$(port)') --arc-ports scan_en scan_in scan_out $(4) \
    --kit-liberty $(call handoff_kit_liberty,$(HANDOFF_CORNER_$(2))) $(crake_oce_SRAM_LIBERTY) \
    --kit-reference $(call handoff_kit_reference,$(HANDOFF_CORNER_$(2))) \
    --period $(HANDOFF_SHIFT_PERIOD) --timer '$(TIMER_RUN)' --script scripts/readback_timer.tcl --build $(HANDOFF)/readback/$(1)

# $(call handoff_timing,LEVEL,CORNER,MODE,BLOCK_LIBERTY)
handoff_timing = $(PYTHON) scripts/handoff_readback.py timing --level $(1) --corner $(2) --mode $(3) \
    --netlist $(HANDOFF)/$(1)/netlist/$(1).v --spef $(HANDOFF)/$(1)/spef/$(1)_$(2).spef \
    --sdc $(HANDOFF)/$(1)/sdc/$(1)_$(3).sdc --block-liberty $(4) \
    --kit-liberty $(call handoff_kit_liberty,$(HANDOFF_CORNER_$(2))) $(crake_oce_SRAM_LIBERTY) \
    --timer '$(TIMER_RUN)' --script scripts/readback_timing.tcl --build $(HANDOFF)/readback/$(1)

# $(call handoff_db,LEVEL,DEF,MACRO_LEFS)
handoff_db = $(PYTHON) scripts/handoff_readback.py db --level $(1) --odb $(HANDOFF)/$(1)/db/$(1).odb --def $(2) \
    --netlist $(HANDOFF)/$(1)/netlist/$(1).v --kit-lef $(HANDOFF_KIT_LEF) --macro-lef $(3) \
    --layout '$(PNR_RUN)' --script scripts/readback_db.tcl --build $(HANDOFF)/readback/$(1)

# $(call handoff_lef,LEVEL,LEF,BLOCKED_LAYERS)
handoff_lef = $(PYTHON) scripts/handoff_readback.py lef --level $(1) --lef $(2) \
    --netlist $(HANDOFF)/$(1)/netlist/$(1).v --def $(HANDOFF)/$(1)/db/$(1).def --blocked-layers $(3) \
    --kit-lef $(HANDOFF_KIT_LEF) --layout '$(PNR_RUN)' --script scripts/readback_lef.tcl --build $(HANDOFF)/readback/$(1)

# $(call handoff_gds,LEVEL,GDS)
handoff_gds = $(PYTHON) scripts/handoff_readback.py gds --level $(1) --gds $(2) --lef $(HANDOFF)/$(1)/lef/$(1).lef

# $(call handoff_chains,LEVEL,CHAINS,NETLISTS)
handoff_chains = $(PYTHON) scripts/handoff_readback.py chains --level $(1) --chains $(2) --netlists $(3) --max-length 300

# The tile's timing views are linked into the top's netlist, where it stands
# sixteen times. The top's are linked into a socket. scan_en is held at 0 in
# functional mode, so it has no arc in the functional views, and bit 63 of the
# result word is tied low, so it has none in any view.
HANDOFF_TILE_LINK = --link-netlist $(HANDOFF)/crake_oce/netlist/crake_oce.v --link-top crake_oce --instances 16
HANDOFF_TILE_BLOCKED = M1 M2 M3 M4 M5
HANDOFF_OCE_BLOCKED = M1 M2 M3 M4 M5 M6 M7
HANDOFF_OCE_MACRO_LEF = $(HANDOFF)/crake_tile/lef/crake_tile.lef $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram_256x64.lef
HANDOFF_TILE_NETLISTS = $(HANDOFF)/crake_tile/netlist/crake_tile.v
HANDOFF_OCE_NETLISTS = $(HANDOFF)/crake_oce/netlist/crake_oce.v $(HANDOFF_TILE_NETLISTS)

# $(call handoff_run,NAME,COMMAND)
define handoff_run
.PHONY: handoff-run-$(1)
handoff-run-$(1):
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/status
	@rm -f $(HANDOFF)/status/$(1)
	@{ $(2); } 2>&1 | tee $(HANDOFF)/logs/$(1).log; echo $$$${PIPESTATUS[0]} > $(HANDOFF)/status/$(1)
endef

HANDOFF_RUNS = liberty-ss-crake_tile liberty-ff-crake_tile liberty-ss-crake_oce liberty-ff-crake_oce \
    $(foreach corner,ss ff,$(foreach level,crake_tile crake_oce,liberty-shift-$(corner)-$(level))) \
    $(foreach corner,ss ff,$(foreach mode,func shift,$(foreach level,crake_tile crake_oce,timing-$(corner)-$(mode)-$(level)))) \
    db-crake_tile db-crake_oce lef-crake_tile lef-crake_oce gds-crake_tile gds-crake_oce chains-crake_tile chains-crake_oce

$(eval $(call handoff_run,liberty-ss-crake_tile,$(call handoff_liberty,crake_tile,ss,scan_en,$(HANDOFF_TILE_LINK))))
$(eval $(call handoff_run,liberty-ff-crake_tile,$(call handoff_liberty,crake_tile,ff,scan_en,$(HANDOFF_TILE_LINK))))
$(eval $(call handoff_run,liberty-ss-crake_oce,$(call handoff_liberty,crake_oce,ss,scan_en out_data[63],)))
$(eval $(call handoff_run,liberty-ff-crake_oce,$(call handoff_liberty,crake_oce,ff,scan_en out_data[63],)))
$(foreach corner,ss ff,\
    $(eval $(call handoff_run,liberty-shift-$(corner)-crake_tile,$(call handoff_shift_liberty,crake_tile,$(corner),,$(HANDOFF_TILE_LINK))))\
    $(eval $(call handoff_run,liberty-shift-$(corner)-crake_oce,$(call handoff_shift_liberty,crake_oce,$(corner),out_data[63],))))

# The top's shift constraints are timed on the tile's shift views
HANDOFF_TILE_LIB_func = crake_tile
HANDOFF_TILE_LIB_shift = crake_tile_shift
$(foreach corner,ss ff,$(foreach mode,func shift,\
    $(eval $(call handoff_run,timing-$(corner)-$(mode)-crake_tile,$(call handoff_timing,crake_tile,$(corner),$(mode),)))\
    $(eval $(call handoff_run,timing-$(corner)-$(mode)-crake_oce,\
        $(call handoff_timing,crake_oce,$(corner),$(mode),$(HANDOFF)/crake_tile/lib/$(HANDOFF_TILE_LIB_$(mode))_$(corner).lib)))))
$(eval $(call handoff_run,db-crake_tile,$(call handoff_db,crake_tile,$(HANDOFF)/crake_tile/db/crake_tile.def,)))
$(eval $(call handoff_run,db-crake_oce,$(call handoff_db,crake_oce,$(HANDOFF)/crake_oce/db/crake_oce.def,$(HANDOFF_OCE_MACRO_LEF))))
$(eval $(call handoff_run,lef-crake_tile,$(call handoff_lef,crake_tile,$(HANDOFF)/crake_tile/lef/crake_tile.lef,$(HANDOFF_TILE_BLOCKED))))
$(eval $(call handoff_run,lef-crake_oce,$(call handoff_lef,crake_oce,$(HANDOFF)/crake_oce/lef/crake_oce.lef,$(HANDOFF_OCE_BLOCKED))))
$(eval $(call handoff_run,gds-crake_tile,$(call handoff_gds,crake_tile,$(HANDOFF)/crake_tile/gds/crake_tile.gds)))
$(eval $(call handoff_run,gds-crake_oce,$(call handoff_gds,crake_oce,$(HANDOFF)/crake_oce/gds/crake_oce.gds)))
$(eval $(call handoff_run,chains-crake_tile,$(call handoff_chains,crake_tile,$(HANDOFF)/crake_tile/scan/crake_tile.chains,$(HANDOFF_TILE_NETLISTS))))
$(eval $(call handoff_run,chains-crake_oce,$(call handoff_chains,crake_oce,$(HANDOFF)/crake_oce/scan/crake_oce.chains,$(HANDOFF_OCE_NETLISTS))))

# Every read-back and its verdict, also kept in $(HANDOFF)/READBACK
.PHONY: handoff-readback
handoff-readback: $(addprefix handoff-run-,$(HANDOFF_RUNS))
	@failed=0; { for run in $(HANDOFF_RUNS); do \
	    status=$$(cat $(HANDOFF)/status/$$run 2>/dev/null || echo 1); \
	    if [ "$$status" -eq 0 ]; then echo "handoff: $$run PASS"; else echo "handoff: $$run FAIL"; fi; done; } \
	    | tee $(HANDOFF)/READBACK; \
	    if grep -q FAIL $(HANDOFF)/READBACK; then echo "HANDOFF FAIL" | tee -a $(HANDOFF)/READBACK; exit 1; fi; \
	    echo "HANDOFF PASS" | tee -a $(HANDOFF)/READBACK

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
	    $(call handoff_lef,crake_tile,$(HANDOFF_FAULTS)/crake_tile.lef,$(HANDOFF_TILE_BLOCKED)))

# The tile's abstract as the layout tool wrote it, with obstructions on the
# threshold implants
handoff-fault-lef-implants:
	@mkdir -p $(HANDOFF_FAULTS)
	@cp $(BUILD)/crake_tile/views/crake_tile.lef $(HANDOFF_FAULTS)/crake_tile_implants.lef
	@$(call handoff_expect_fail,lef-implants,FAIL obstruction on LVTN,\
	    $(call handoff_lef,crake_tile,$(HANDOFF_FAULTS)/crake_tile_implants.lef,$(HANDOFF_TILE_BLOCKED)))

# The tile's functional slow view in place of its shift view, so scan_en has no arcs
handoff-fault-shift-liberty:
	@mkdir -p $(HANDOFF_FAULTS)/lib
	@cp $(HANDOFF)/crake_tile/lib/crake_tile_ss.lib $(HANDOFF_FAULTS)/lib/crake_tile_shift_ss.lib
	@$(call handoff_expect_fail,shift-liberty,FAIL input scan_en has no setup_rising arc from clk,\
	    $(subst $(HANDOFF)/crake_tile/lib/,$(HANDOFF_FAULTS)/lib/,$(call handoff_shift_liberty,crake_tile,ss,,$(HANDOFF_TILE_LINK))))

# The tile's slow timing view without the pin box_valid, linked into the top
handoff-fault-liberty:
	@mkdir -p $(HANDOFF_FAULTS)/lib
	@$(PYTHON) tests/faults/handoff_drop_liberty_pin.py $(HANDOFF)/crake_tile/lib/crake_tile_ss.lib \
	    $(HANDOFF_FAULTS)/lib/crake_tile_ss.lib box_valid
	@$(call handoff_expect_fail,liberty,port box_valid not found,\
	    $(subst $(HANDOFF)/crake_tile/lib/,$(HANDOFF_FAULTS)/lib/,$(call handoff_liberty,crake_tile,ss,scan_en,$(HANDOFF_TILE_LINK))))

# The tile's GDS without the pin shapes of box_valid
handoff-fault-gds:
	@mkdir -p $(HANDOFF_FAULTS)
	@$(PYTHON) tests/faults/handoff_drop_gds_pin.py $(HANDOFF)/crake_tile/gds/crake_tile.gds \
	    $(HANDOFF)/crake_tile/lef/crake_tile.lef $(HANDOFF_FAULTS)/crake_tile.gds box_valid
	@$(call handoff_expect_fail,gds,have no pin shape in the GDS,\
	    $(call handoff_gds,crake_tile,$(HANDOFF_FAULTS)/crake_tile.gds))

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
	    $(subst $(HANDOFF)/crake_tile/sdc/,$(HANDOFF_FAULTS)/sdc/,$(call handoff_timing,crake_tile,ss,func,)))

# The tile's DEF without one of its fill cells
handoff-fault-db:
	@mkdir -p $(HANDOFF_FAULTS)
	@$(PYTHON) tests/faults/handoff_drop_def_component.py $(HANDOFF)/crake_tile/db/crake_tile.def \
	    $(HANDOFF_FAULTS)/crake_tile.def FILLER
	@$(call handoff_expect_fail,db,FAIL instances,\
	    $(call handoff_db,crake_tile,$(HANDOFF_FAULTS)/crake_tile.def,))
