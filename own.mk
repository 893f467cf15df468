# The project's own checks

include tools/own.mk

# The top that the checks read: the frozen top, or with OWN_LEVEL=crake_oce_eco
# the ECO top, whose RTL is the patched copy. With GRADE=1200 the checks read
# the 1.2 GHz grade's tile and top, whose RTL is that grade's copy, with the
# SRAM guard. OWN_LEVEL=crake_oce_12tile reads the twelve-tile derivative,
# whose RTL is its own copy with the SRAM guard, and the released tile.
OWN_LEVEL = crake_oce
OWN_ECO = $(filter crake_oce_eco,$(OWN_LEVEL))
OWN_DERIVATIVE = $(filter crake_oce_12tile,$(OWN_LEVEL))
OWN_GUARDED = $(OWN_ECO)$(OWN_DERIVATIVE)$(GRADE_SDC)
OWN = $(BUILD)/own$(if $(OWN_ECO),_eco)$(if $(OWN_DERIVATIVE),_12tile)
OWN_TILE = $(BUILD)/crake_tile
OWN_OCE = $(BUILD)/$(OWN_LEVEL)
PYTHON = python3
ifneq ($(OWN_DERIVATIVE),)
ifneq ($(GRADE_SDC),)
$(error the twelve-tile derivative is built in the released grade alone)
endif
endif

# Module, cell and file name of the top, its tile rows of four, and the
# chains at its ports: eight a tile and the top's own 24
OWN_TOP = $(if $(OWN_DERIVATIVE),crake_oce_12tile,crake_oce)
OWN_TILE_ROWS = $(if $(OWN_DERIVATIVE),3,4)
OWN_TILES = $(if $(OWN_DERIVATIVE),12,16)
OWN_PORT_CHAINS = $(if $(OWN_DERIVATIVE),120,152)

# The benches take the sixteen-tile top unless told the number of tile rows
OWN_DEFINES = $(if $(OWN_DERIVATIVE),CRAKE_TILE_ROWS=$(OWN_TILE_ROWS))

# The checks read other levels' builds as they stand and never rebuild them,
# so no target here has them as prerequisites. A check fails when one of its
# inputs is missing.

# Tile: its final database, DEF, netlist, parasitics and chains
OWN_TILE_ODB = $(OWN_TILE)/final/crake_tile.odb
OWN_TILE_DEF = $(OWN_TILE)/final/crake_tile.def
OWN_TILE_NETLIST = $(OWN_TILE)/views/crake_tile.v
OWN_TILE_CHAINS = $(OWN_TILE)/views/crake_tile.chains

# Top: the DEF of its latest checkpoint, found once and only when a check
# needs it. The final database comes with its views: netlist, parasitics and
# chains. An earlier checkpoint gets its netlist and parasitics written here,
# and its chains are those of the stitching stage.
OWN_OCE_DEF = $(eval OWN_OCE_DEF := $(or $(shell $(PYTHON) scripts/latest_checkpoint.py $(OWN_OCE) $(OWN_TOP)),$(OWN_OCE)/no-checkpoint.def))$(OWN_OCE_DEF)
OWN_OCE_ODB = $(OWN_OCE_DEF:.def=.odb)
OWN_OCE_FINAL = $(filter $(OWN_OCE)/final/%,$(OWN_OCE_DEF))
OWN_OCE_VIEWS = $(OWN_OCE)/views
OWN_OCE_CHAINS = $(if $(OWN_OCE_FINAL),$(OWN_OCE_VIEWS)/$(OWN_TOP).chains,$(lastword $(wildcard $(OWN_OCE)/*_scan_stitch.chains)))
OWN_OCE_MODES = func $($(OWN_TOP)_SDC_func) shift $($(OWN_TOP)_SDC_shift)

# Sources of the RTL simulations: the design with the project's SRAM and clock gate models
OWN_RTL_SOURCES = $(if $(OWN_ECO),$(ECO_RTL_SOURCES),$(if $(OWN_DERIVATIVE),$(D12_RTL_SOURCES),$(GRADE_RTL_SOURCES)))
OWN_RTL = $(OWN_RTL_SOURCES) $(sort $(wildcard tb/models/*.v))
OWN_RTL_READY = $(if $(OWN_ECO),$(ECO_RTL)/.patched,$(if $(OWN_DERIVATIVE),$(D12_RTL)/.patched,$(GRADE_RTL_READY)))

# Cell models of gate-level runs, with the other threshold voltages mapped onto RVT
OWN_CELL_MODELS = $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
OWN_SRAM_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

# $(call own_fresh,STAMP,FILES): true when STAMP holds the sums of FILES
own_fresh = { [ -f $(1) ] && sha256sum $(2) 2>/dev/null | cmp -s - $(1); }

$(OWN)/cells/vt_wrappers.v: scripts/cell_wrappers.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/cell_wrappers.py --models $(OWN_CELL_MODELS) --output $@

# Top netlist of the latest checkpoint, taken again when that changes
OWN_NETLIST = $(OWN)/netlist/$(OWN_TOP).v
$(OWN_NETLIST): FORCE
	@mkdir -p $(@D)
	@test -f "$(OWN_OCE_ODB)" || { echo "netlist: no checkpoint of $(OWN_TOP)"; exit 1; }
	@if [ -n "$(OWN_OCE_FINAL)" ]; then \
	    if [ ! -f $@ ] || ! $(call own_fresh,$@.sum,$(OWN_OCE_VIEWS)/$(OWN_TOP).v); then \
	        echo "netlist: $(OWN_TOP) from $(OWN_OCE_VIEWS)/$(OWN_TOP).v"; \
	        cp $(OWN_OCE_VIEWS)/$(OWN_TOP).v $@ && sha256sum $(OWN_OCE_VIEWS)/$(OWN_TOP).v > $@.sum; fi; \
	elif ! $(call own_fresh,$@.sum,$(OWN_OCE_ODB) flow/write_netlist.tcl flow/open.tcl); then \
	    echo "netlist: $(OWN_TOP) from $(OWN_OCE_ODB)"; \
	    $(call layout_env,$(OWN_TOP)) FLOW_DROP_PORTS= FLOW_INPUT=$(OWN_OCE_ODB) FLOW_OUTPUT=$@ \
	        $(PNR_RUN) flow/write_netlist.tcl > $(@D)/$(OWN_TOP).log 2>&1 || { tail -20 $(@D)/$(OWN_TOP).log; rm -f $@; exit 1; }; \
	    sha256sum $(OWN_OCE_ODB) flow/write_netlist.tcl flow/open.tcl > $@.sum; fi

# Top parasitics of the latest checkpoint: the final views' extraction, or
# else extracted or estimated here
OWN_OCE_VIEW_SPEFS = $(OWN_OCE_VIEWS)/$(OWN_TOP)_ss.spef $(OWN_OCE_VIEWS)/$(OWN_TOP)_ff.spef
OWN_PARASITICS = $(OWN)/timing/$(OWN_TOP).source
$(OWN_PARASITICS): FORCE
	@mkdir -p $(@D)
	@test -f "$(OWN_OCE_ODB)" || { echo "parasitics: no checkpoint of $(OWN_TOP)"; exit 1; }
	@if [ -n "$(OWN_OCE_FINAL)" ]; then \
	    if ! $(call own_fresh,$@.sum,$(OWN_OCE_VIEW_SPEFS)); then \
	        rm -f $@; \
	        for corner in ss ff; do cp $(OWN_OCE_VIEWS)/$(OWN_TOP)_$$corner.spef $(@D)/$(OWN_TOP)_$$corner.spef || exit 1; done; \
	        echo "extracted from the routes of $(OWN_OCE_ODB), as its views hold them" > $@; \
	        sha256sum $(OWN_OCE_VIEW_SPEFS) > $@.sum; fi; \
	elif ! $(call own_fresh,$@.sum,$(OWN_OCE_ODB) scripts/top_parasitics.tcl flow/open.tcl); then \
	    rm -f $@; \
	    $(call layout_env,$(OWN_TOP)) FLOW_INPUT=$(OWN_OCE_ODB) CHECK_OUTPUT=$(@D)/$(OWN_TOP) \
	        $(PNR_RUN) scripts/top_parasitics.tcl > $(@D)/parasitics.log 2>&1 || { tail -20 $(@D)/parasitics.log; exit 1; }; \
	    sha256sum $(OWN_OCE_ODB) scripts/top_parasitics.tcl flow/open.tcl > $@.sum; fi
	@sed 's/^/parasitics: /' $@

# Checks
#
# Each check runs as own-run-NAME, which prints its output, keeps it in
# $(OWN)/logs/NAME.log and leaves its exit status in $(OWN)/status/NAME, so
# own-checks runs every check even after one has failed.
# The SRAM shift check, the SRAM guard proof and the stream check fail on the
# frozen top by design, since release 1.1 lets a shift write the SRAMs and its
# pose store holds the west stream a cycle after each trajectory word, so only
# the tops with the SRAM guard and the write-ready mend (the ECO top, the
# grade's top and the derivative) count them.
OWN_CHECKS = latency reset-x monitors turnover scan $(if $(OWN_GUARDED),sram-shift sram-guard stream) flat-timing crosstalk vt floorplan \
    $(if $(GRADE_SDC),drop-in) $(if $(OWN_DERIVATIVE),library-merge)

# $(call own_run,NAME,COMMANDS,PREREQUISITES)
define own_run
.PHONY: own-run-$(1)
own-run-$(1): $(3)
	@mkdir -p $(OWN)/logs $(OWN)/status
	@rm -f $(OWN)/status/$(1)
	@start=$$$$SECONDS; { $(2); } 2>&1 | tee $(OWN)/logs/$(1).log; status=$$$${PIPESTATUS[0]}; \
	    echo $$$$status > $(OWN)/status/$(1); \
	    echo "$(1): $$$$((SECONDS - start)) s, status $$$$status, log $(OWN)/logs/$(1).log"
endef

# Both latency bounds on the RTL
$(eval $(call own_run,latency,\
    $(PYTHON) scripts/check_latency.py --simulator '$(OWN_SIM)' --build $(OWN)/latency --sources $(OWN_RTL),\
    $(OWN_RTL_READY)))

# Control outputs after the shortest reset from an unknown state, on the RTL
# and on the top's latest netlist with the tile netlist in each tile instance
$(eval $(call own_run,reset-x,\
    $(PYTHON) scripts/check_reset_x.py --simulator '$(OWN_SIM)' --build $(OWN)/reset_x/rtl --sources $(OWN_RTL); \
    rtl=$$$$?; \
    $(PYTHON) scripts/check_reset_x.py --simulator '$(OWN_SIM_GATES)' --build $(OWN)/reset_x/netlist \
        --sources $(OWN_CELL_MODELS) $(OWN)/cells/vt_wrappers.v $(OWN_SRAM_MODELS) $(OWN_NETLIST) $(OWN_TILE_NETLIST) \
        --netlist $(OWN_NETLIST) --top $(OWN_TOP) --tile-rows $(OWN_TILE_ROWS); \
    [ $$$$? -eq 0 ] && [ $$$$rtl -eq 0 ],\
    $(OWN)/cells/vt_wrappers.v $(OWN_NETLIST) $(OWN_RTL_READY)))

# The monitors of the mutant draws' extra bench on the RTL: tile clock gates
# open in reset and closed while idle, and both pose buffers written together
$(eval $(call own_run,monitors,\
    $(PYTHON) scripts/check_monitors.py --tile-rows $(OWN_TILE_ROWS) $(if $(OWN_GUARDED),--sram) --period-ns $(GRADE_PERIOD_NS) --simulator '$(OWN_SIM)' --build $(OWN)/monitors --sources $(OWN_RTL),\
    $(OWN_RTL_READY)))

# The turnover figures of the specification at the row sequencers of the RTL,
# with the waits for other rows that the sequencers saw
$(eval $(call own_run,turnover,\
    $(PYTHON) scripts/check_turnover.py --tile-rows $(OWN_TILE_ROWS) --period-ns $(GRADE_PERIOD_NS) --simulator '$(OWN_SIM)' --build $(OWN)/turnover --sources $(OWN_RTL),\
    $(OWN_RTL_READY)))

# The west stream's rate windows and the pose store's refused writes on the
# RTL, in the stream case
$(eval $(call own_run,stream,\
    $(PYTHON) scripts/check_stream.py --period-ns $(GRADE_PERIOD_NS) --simulator '$(OWN_SIM)' --build $(OWN)/stream --sources $(OWN_RTL),\
    $(OWN_RTL_READY)))

# Shift through every chain of the tile's final netlist, then of the top's
# latest netlist with the tile netlist in each tile instance
$(eval $(call own_run,scan,\
    $(PYTHON) scripts/check_scan.py --top crake_tile --netlists $(OWN_TILE_NETLIST) \
        --chains crake_tile=$(OWN_TILE_CHAINS) --expect-chains 8 \
        --models $(OWN_CELL_MODELS) $(OWN)/cells/vt_wrappers.v \
        --simulator '$(OWN_SIM_GATES)' --build $(OWN)/scan/crake_tile; \
    tile=$$$$?; \
    $(PYTHON) scripts/check_scan.py --top $(OWN_TOP) --netlists $(OWN_NETLIST) $(OWN_TILE_NETLIST) \
        --chains $(OWN_TOP)=$$(OWN_OCE_CHAINS) crake_tile=$(OWN_TILE_CHAINS) --expect-chains $(OWN_PORT_CHAINS) \
        --models $(OWN_CELL_MODELS) $(OWN)/cells/vt_wrappers.v $(OWN_SRAM_MODELS) \
        --simulator '$(OWN_SIM_GATES)' --build $(OWN)/scan/$(OWN_TOP); \
    [ $$$$? -eq 0 ] && [ $$$$tile -eq 0 ],\
    $(OWN)/cells/vt_wrappers.v $(OWN_NETLIST)))

# SRAMs through a scan shift
#
# The check reads the top's latest netlist and chains, with the released tile
# in each tile instance. Set OWN_SRAM_SHIFT_NETLIST, OWN_SRAM_SHIFT_CHAINS and
# OWN_SRAM_SHIFT_BUILD on the command line to run it on another top. The
# release 1.1 top fails it, because its SRAM enables are not held off while
# scan_en is high.
OWN_SRAM_SHIFT_NETLIST = $(OWN_NETLIST)
OWN_SRAM_SHIFT_CHAINS = $(OWN_OCE_CHAINS)
OWN_SRAM_SHIFT_BUILD = $(OWN)/sram_shift
OWN_SRAM_SHIFT_RELEASED = build/crake_oce/views

# Bad input of the SRAM shift check and of the SRAM guard proof: the release
# 1.1 top. The twelve-tile derivative never had an unguarded release, so its
# bad input is its own netlist with object bank 0's enables driven by scan_en.
OWN_SRAM_FAULT_NETLIST = $(if $(OWN_DERIVATIVE),$(OWN)/faults/sram_enable/$(OWN_TOP).v,$(OWN_SRAM_SHIFT_RELEASED)/crake_oce.v)
OWN_SRAM_FAULT_CHAINS = $(if $(OWN_DERIVATIVE),$(OWN_OCE_CHAINS),$(OWN_SRAM_SHIFT_RELEASED)/crake_oce.chains)
OWN_SRAM_FAULT_TEXT = $(if $(OWN_DERIVATIVE),a top whose object bank 0 is enabled and written by scan_en,the release 1.1 top, whose SRAM enables are not held off while shifting)
$(OWN)/faults/sram_enable/$(OWN_TOP).v: $(OWN_NETLIST)
	@mkdir -p $(@D)
	@$(PYTHON) tests/faults/sram_enable_scan.py $< $@

# $(call own_sram_shift,NETLIST,CHAINS,BUILD)
own_sram_shift = $(PYTHON) scripts/check_sram_shift.py --top $(OWN_TOP) --netlists $(1) $(OWN_TILE_NETLIST) \
    --chains $(OWN_TOP)=$(2) crake_tile=$(OWN_TILE_CHAINS) --expect-chains $(OWN_PORT_CHAINS) \
    --models $(OWN_CELL_MODELS) $(OWN)/cells/vt_wrappers.v $(OWN_SRAM_MODELS) \
    --simulator '$(OWN_SIM_GATES)' --build $(3)

# Every SRAM enable low at each shift edge and every word kept
$(eval $(call own_run,sram-shift,\
    $(call own_sram_shift,$$(OWN_SRAM_SHIFT_NETLIST),$$(OWN_SRAM_SHIFT_CHAINS),$$(OWN_SRAM_SHIFT_BUILD)),\
    $(OWN)/cells/vt_wrappers.v $(OWN_SRAM_SHIFT_NETLIST)))

# The bad input, which must end in SRAM SHIFT FAIL
.PHONY: fault-sram-shift
fault-sram-shift: $(OWN)/cells/vt_wrappers.v $(filter $(OWN)/%,$(OWN_SRAM_FAULT_NETLIST))
	@echo "fault: $(OWN_SRAM_FAULT_NETLIST) holds $(OWN_SRAM_FAULT_TEXT)"
	@$(call own_sram_shift,$(OWN_SRAM_FAULT_NETLIST),$(OWN_SRAM_FAULT_CHAINS),$(OWN)/faults/sram_shift)

# SRAM enables proved low whenever scan_en is high
#
# The equivalence check compares the top's latest netlist with a copy in
# which each SRAM enable pin is ANDed with the inverse of scan_en, register by
# register and with scan_en free: they are equal exactly when no register
# state or input raises an enable while scan_en is high. Tiles and SRAMs are
# compared at their pins. Set OWN_SRAM_GUARD_NETLIST and OWN_SRAM_GUARD_BUILD
# on the command line to run it on another top.
OWN_SRAM_GUARD_NETLIST = $(OWN_NETLIST)
OWN_SRAM_GUARD_BUILD = $(OWN)/sram_guard
OWN_SRAM_GUARD_LIBERTY = $(SS_LIBERTY) $(crake_oce_SRAM_LIBERTY) $(OWN_TILE)/views/crake_tile_ss.lib

# $(call own_sram_guard,NETLIST,BUILD)
own_sram_guard = $(MAKE) --no-print-directory sram-guard-proof SRAM_GUARD_TOP=$(OWN_TOP) SRAM_GUARD_NETLIST=$(1) SRAM_GUARD_BUILD=$(2) \
    SRAM_GUARD_LIBERTY="$(OWN_SRAM_GUARD_LIBERTY)"

$(eval $(call own_run,sram-guard,\
    $(call own_sram_guard,$$(OWN_SRAM_GUARD_NETLIST),$$(OWN_SRAM_GUARD_BUILD)),\
    $(OWN_SRAM_GUARD_NETLIST)))

# The bad input, which must end in SRAM GUARD FAIL
.PHONY: fault-sram-guard
fault-sram-guard: $(filter $(OWN)/%,$(OWN_SRAM_FAULT_NETLIST))
	@echo "fault: $(OWN_SRAM_FAULT_NETLIST) holds $(OWN_SRAM_FAULT_TEXT)"
	@$(call own_sram_guard,$(OWN_SRAM_FAULT_NETLIST),$(OWN)/faults/sram_guard)

# Setup, hold and skew of the top with every tile instance flat, in both modes
OWN_TIMING_INPUTS = CHECK_TOP=$(OWN_TOP) CHECK_TOP_NETLIST=$(OWN_NETLIST) CHECK_TILE_NETLIST=$(OWN_TILE_NETLIST) \
    CHECK_TOP_SPEF_SS=$(OWN)/timing/$(OWN_TOP)_ss.spef CHECK_TOP_SPEF_FF=$(OWN)/timing/$(OWN_TOP)_ff.spef \
    CHECK_TILE_SPEF_SS=$(OWN_TILE)/views/crake_tile_ss.spef CHECK_TILE_SPEF_FF=$(OWN_TILE)/views/crake_tile_ff.spef \
    CHECK_PARASITICS=$(OWN_PARASITICS) \
    CHECK_MODES="$(OWN_OCE_MODES)"
$(eval $(call own_run,flat-timing,\
    $(OWN_TIMING_INPUTS) $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $(OWN)/timing/flat.log \
        | grep --line-buffered -E '^(timing:|FLAT TIMING)'; test $$$${PIPESTATUS[0]} -eq 0,\
    $(OWN_NETLIST) $(OWN_PARASITICS)))

# Crosstalk bound of the top: its most coupled nets, then flat setup with
# every coupling counted twice and flat hold with none, in both modes
OWN_CROSSTALK = $(OWN)/crosstalk
$(eval $(call own_run,crosstalk,\
    mkdir -p $(OWN_CROSSTALK) && rm -f $(OWN_CROSSTALK)/coupled_nets.txt; \
    $(call layout_env,$(OWN_TOP)) FLOW_INPUT=$$(OWN_OCE_ODB) CHECK_SPEF=$(OWN)/timing/$(OWN_TOP)_ss.spef \
        CHECK_OUTPUT=$(OWN_CROSSTALK)/coupled_nets.txt $(PNR_RUN) scripts/coupled_nets.tcl > $(OWN_CROSSTALK)/coupled_nets.log 2>&1; \
    nets=$$$$?; grep -E '^(coupling:|COUPLING)' $(OWN_CROSSTALK)/coupled_nets.log; \
    $(OWN_TIMING_INPUTS) CHECK_COUPLED_NETS=$(OWN_CROSSTALK)/coupled_nets.txt \
        $(PNR_RUN) scripts/check_crosstalk.tcl 2>&1 | tee $(OWN_CROSSTALK)/flat.log \
        | grep --line-buffered -E '^(crosstalk:|CROSSTALK)'; \
    [ $$$${PIPESTATUS[0]} -eq 0 ] && [ $$$$nets -eq 0 ],\
    $(OWN_NETLIST) $(OWN_PARASITICS)))

# SLVT share of each level and of the whole macro
$(eval $(call own_run,vt,\
    $(PYTHON) scripts/vt_mix.py --tile $(OWN_TILE_DEF) --tiles $(OWN_TILES) --top $$(OWN_OCE_DEF) --top-name $(OWN_TOP)))

# Floorplan and scan targets of the routed tile and of the top's latest checkpoint
$(eval $(call own_run,floorplan,\
    mkdir -p $(OWN)/floorplan && \
    CHECK_DESIGN=crake_tile CHECK_INPUT=$(OWN_TILE_ODB) $(PNR_RUN) scripts/check_floorplan.tcl > $(OWN)/floorplan/crake_tile.log 2>&1; \
    tile=$$$$?; grep -E '^(floorplan:|FLOORPLAN)' $(OWN)/floorplan/crake_tile.log; \
    CHECK_DESIGN=$(OWN_TOP) CHECK_INPUT=$$(OWN_OCE_ODB) $(PNR_RUN) scripts/check_floorplan.tcl > $(OWN)/floorplan/$(OWN_TOP).log 2>&1; \
    top=$$$$?; grep -E '^(floorplan:|FLOORPLAN)' $(OWN)/floorplan/$(OWN_TOP).log; \
    if [ $$$$tile -eq 0 ] && [ $$$$top -eq 0 ]; then echo "FLOORPLAN PASS"; else echo "FLOORPLAN FAIL"; false; fi))

# The grade's top abstract against release 1.2's, which is committed:
# size, pin names, directions, layers and shapes
OWN_DROP_IN_RELEASED = views/crake_oce/crake_oce.lef
OWN_DROP_IN_CANDIDATE = $(OWN_OCE_VIEWS)/abstract/crake_oce.lef
$(eval $(call own_run,drop-in,\
    $(PYTHON) scripts/check_drop_in.py --released $(OWN_DROP_IN_RELEASED) --candidate $(OWN_DROP_IN_CANDIDATE)))

# The derivative beside the released top in one library: every GDS cell
# that both name must be the same layout, and no abstract macro, Liberty
# library or cell, or netlist module may name different contents
own_merge_macro = $(1)/final/$(2).gds $(1)/views/abstract/$(2).lef $(1)/views/$(2)_ss.lib $(1)/views/$(2).v $(OWN_TILE_NETLIST)
$(eval $(call own_run,library-merge,\
    $(PYTHON) scripts/check_library_merge.py --first $(call own_merge_macro,$(BUILD)/crake_oce_eco,crake_oce) \
        --second $(call own_merge_macro,$(OWN_OCE),$(OWN_TOP))))

# One target a check, and one for them all
.PHONY: $(addprefix check-,$(OWN_CHECKS) sram-shift sram-guard stream drop-in library-merge) own-checks
$(addprefix check-,$(sort $(OWN_CHECKS) sram-shift sram-guard stream drop-in library-merge)): check-%: own-run-%
	@exit $$(cat $(OWN)/status/$*)

own-checks: $(addprefix own-run-,$(OWN_CHECKS))
	@failed=0; for check in $(OWN_CHECKS); do \
	    status=$$(cat $(OWN)/status/$$check 2>/dev/null || echo 1); \
	    if [ "$$status" -eq 0 ]; then echo "own-checks: $$check PASS"; else echo "own-checks: $$check FAIL"; failed=1; fi; done; \
	    if [ $$failed -eq 0 ]; then echo "OWN CHECKS PASS"; else echo "OWN CHECKS FAIL"; exit 1; fi

# Deliberate faults
#
# Each fault-NAME target runs one check on a broken copy of one of its inputs,
# made in $(OWN)/faults/ by a patch or a script in tests/faults/, and ends in
# that check's FAIL line. A patch applies to the level's own copy of the
# RTL file, so that a guarded level keeps its guard.
OWN_FAULTS = $(OWN)/faults
OWN_FAULT_CHAIN = 5
OWN_FAULT_POSITION = 100
OWN_FAULT_FLOP = awk '$$1 == "chain" { chain = $$2 } chain == $(OWN_FAULT_CHAIN) && $$1 == $(OWN_FAULT_POSITION) { print $$2 }' $(OWN_TILE_CHAINS)

.PHONY: fault-latency fault-reset-x fault-gate-monitor fault-pose-monitor fault-scan fault-flat-timing fault-crosstalk fault-vt fault-floorplan

# A second stage in the result repeater: 6 cycles from the final update to out_valid
fault-latency: $(OWN_RTL_READY)
	@mkdir -p $(OWN_FAULTS)/latency
	@patch -s -o - $(filter %/crake_result_repeater.v,$(OWN_RTL_SOURCES)) < tests/faults/latency_result_stage.patch > $(OWN_FAULTS)/latency/crake_result_repeater.v
	@echo "fault: $(OWN_FAULTS)/latency/crake_result_repeater.v holds a result repeater with two stages"
	@$(PYTHON) scripts/check_latency.py --simulator '$(OWN_SIM)' --build $(OWN_FAULTS)/latency \
	    --sources $(filter-out %/crake_result_repeater.v,$(OWN_RTL)) $(OWN_FAULTS)/latency/crake_result_repeater.v

# The tile clock gate held open: every idle edge reaches T1 to T11
fault-gate-monitor: $(OWN_RTL_READY)
	@mkdir -p $(OWN_FAULTS)/gate_monitor
	@patch -s -o - $(filter %/crake_tile.v,$(OWN_RTL_SOURCES)) < tests/faults/gate_held_open.patch > $(OWN_FAULTS)/gate_monitor/crake_tile.v
	@echo "fault: $(OWN_FAULTS)/gate_monitor/crake_tile.v holds a tile whose clock gate is held open"
	@$(PYTHON) scripts/check_monitors.py --tile-rows $(OWN_TILE_ROWS) --period-ns $(GRADE_PERIOD_NS) --simulator '$(OWN_SIM)' --build $(OWN_FAULTS)/gate_monitor \
	    --sources $(filter-out %/crake_tile.v,$(OWN_RTL)) $(OWN_FAULTS)/gate_monitor/crake_tile.v

# Pose buffer 1 written at each of its reads
fault-pose-monitor: $(OWN_RTL_READY)
	@mkdir -p $(OWN_FAULTS)/pose_monitor
	@patch -s -o - $(filter %/crake_pose_store.v,$(OWN_RTL_SOURCES)) < tests/faults/pose_write_held.patch > $(OWN_FAULTS)/pose_monitor/crake_pose_store.v
	@echo "fault: $(OWN_FAULTS)/pose_monitor/crake_pose_store.v holds a pose store whose buffer 1 write enable is held high"
	@$(PYTHON) scripts/check_monitors.py --tile-rows $(OWN_TILE_ROWS) --period-ns $(GRADE_PERIOD_NS) --simulator '$(OWN_SIM)' --build $(OWN_FAULTS)/pose_monitor \
	    --sources $(filter-out %/crake_pose_store.v,$(OWN_RTL)) $(OWN_FAULTS)/pose_monitor/crake_pose_store.v

# Hand-made mutants of the turnover after an early end
#
# Each is a patch tests/cases/turnover_NAME.patch of the RTL, whose first
# lines say what it changes. mutant-NAME applies it to a copy of the level's
# RTL, runs the bench and the turnover figure check on the copy, and ends in
# MUTANT CAUGHT or MUTANT SURVIVED.
TURNOVER_MUTANTS = $(patsubst tests/cases/turnover_%.patch,%,$(wildcard tests/cases/turnover_*.patch))
.PHONY: turnover-mutants $(addprefix mutant-,$(TURNOVER_MUTANTS))
turnover-mutants: $(addprefix mutant-,$(TURNOVER_MUTANTS))
$(addprefix mutant-,$(TURNOVER_MUTANTS)): mutant-%: tests/cases/turnover_%.patch $(OWN_RTL_READY)
	@rm -rf $(OWN)/mutants/$* && mkdir -p $(OWN)/mutants/$*/rtl
	@cp $(OWN_RTL_SOURCES) $(OWN)/mutants/$*/rtl/
	@patch -s -p1 -d $(OWN)/mutants/$* < $< || { echo "mutant: $< does not apply to this level's RTL"; echo "MUTANT NOT RUN"; exit 2; }
	@echo "mutant: $(OWN)/mutants/$*/rtl: $$(head -1 $<)"
	@$(PYTHON) scripts/run_mutant.py --simulator '$(OWN_SIM)' --build $(OWN)/mutants/$*/runs \
	    --tile-rows $(OWN_TILE_ROWS) --period-ns $(GRADE_PERIOD_NS) \
	    --sources $(addprefix $(OWN)/mutants/$*/rtl/,$(notdir $(OWN_RTL_SOURCES))) $(sort $(wildcard tb/models/*.v))

# No reset on the tiles' result_valid registers: unknown for one cycle of the reset
fault-reset-x: $(OWN_RTL_READY)
	@mkdir -p $(OWN_FAULTS)/reset_x
	@patch -s -o - $(filter %/crake_tile_datapath.v,$(OWN_RTL_SOURCES)) < tests/faults/reset_result_valid.patch > $(OWN_FAULTS)/reset_x/crake_tile_datapath.v
	@echo "fault: $(OWN_FAULTS)/reset_x/crake_tile_datapath.v holds a datapath whose result_valid has no reset"
	@$(PYTHON) scripts/check_reset_x.py --simulator '$(OWN_SIM)' --build $(OWN_FAULTS)/reset_x \
	    --sources $(filter-out %/crake_tile_datapath.v,$(OWN_RTL)) $(OWN_FAULTS)/reset_x/crake_tile_datapath.v

# One flop of a tile chain that takes D while shifting
fault-scan: $(OWN)/cells/vt_wrappers.v
	@mkdir -p $(OWN_FAULTS)/scan
	@flop=$$($(OWN_FAULT_FLOP)); \
	    $(PYTHON) tests/faults/scan_enable_low.py $(OWN_TILE_NETLIST) $(OWN_FAULTS)/scan/crake_tile.v "$$flop"
	@$(PYTHON) scripts/check_scan.py --top crake_tile --netlists $(OWN_FAULTS)/scan/crake_tile.v \
	    --chains crake_tile=$(OWN_TILE_CHAINS) --expect-chains 8 \
	    --models $(OWN_CELL_MODELS) $(OWN)/cells/vt_wrappers.v \
	    --simulator '$(OWN_SIM_GATES)' --build $(OWN_FAULTS)/scan

# Every wire of the tile ten times heavier
fault-flat-timing: $(OWN_NETLIST) $(OWN_PARASITICS)
	@mkdir -p $(OWN_FAULTS)/timing
	@for corner in ss ff; do $(PYTHON) tests/faults/timing_heavy_wires.py \
	    $(OWN_TILE)/views/crake_tile_$$corner.spef $(OWN_FAULTS)/timing/crake_tile_$$corner.spef; done
	@$(OWN_TIMING_INPUTS) CHECK_TILE_SPEF_SS=$(OWN_FAULTS)/timing/crake_tile_ss.spef CHECK_TILE_SPEF_FF=$(OWN_FAULTS)/timing/crake_tile_ff.spef \
	    $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $(OWN_FAULTS)/timing/flat.log \
	    | grep --line-buffered -E '^(timing:|FLAT TIMING)'; test $${PIPESTATUS[0]} -eq 0

# The row broadcasts' couplings five times too large in the top's parasitics
fault-crosstalk: $(OWN_NETLIST) $(OWN_PARASITICS)
	@mkdir -p $(OWN_FAULTS)/crosstalk
	@rm -f $(OWN_FAULTS)/crosstalk/coupled_nets.txt
	@for corner in ss ff; do $(PYTHON) tests/faults/crosstalk_broadcast_coupling.py \
	    $(OWN)/timing/$(OWN_TOP)_$$corner.spef $(OWN_FAULTS)/crosstalk/$(OWN_TOP)_$$corner.spef || exit 1; done
	@$(call layout_env,$(OWN_TOP)) FLOW_INPUT=$(OWN_OCE_ODB) CHECK_SPEF=$(OWN_FAULTS)/crosstalk/$(OWN_TOP)_ss.spef \
	    CHECK_OUTPUT=$(OWN_FAULTS)/crosstalk/coupled_nets.txt $(PNR_RUN) scripts/coupled_nets.tcl > $(OWN_FAULTS)/crosstalk/coupled_nets.log 2>&1; \
	    grep -E '^(coupling:|COUPLING)' $(OWN_FAULTS)/crosstalk/coupled_nets.log
	@$(OWN_TIMING_INPUTS) CHECK_TOP_SPEF_SS=$(OWN_FAULTS)/crosstalk/$(OWN_TOP)_ss.spef CHECK_TOP_SPEF_FF=$(OWN_FAULTS)/crosstalk/$(OWN_TOP)_ff.spef \
	    CHECK_COUPLED_NETS=$(OWN_FAULTS)/crosstalk/coupled_nets.txt \
	    $(PNR_RUN) scripts/check_crosstalk.tcl 2>&1 | tee $(OWN_FAULTS)/crosstalk/flat.log \
	    | grep --line-buffered -E '^(crosstalk:|CROSSTALK)'; test $${PIPESTATUS[0]} -eq 0

# Half of the tile's LVT cells made SLVT
fault-vt:
	@mkdir -p $(OWN_FAULTS)/vt
	@$(PYTHON) tests/faults/vt_half_slvt.py $(OWN_TILE_DEF) $(OWN_FAULTS)/vt/crake_tile.def
	@$(PYTHON) scripts/vt_mix.py --tile $(OWN_FAULTS)/vt/crake_tile.def --tiles $(OWN_TILES) --top $(OWN_OCE_DEF) --top-name $(OWN_TOP)

# A tile port moved to the north edge
fault-floorplan:
	@mkdir -p $(OWN_FAULTS)/floorplan
	@FAULT_INPUT=$(OWN_TILE_ODB) FAULT_OUTPUT=$(OWN_FAULTS)/floorplan/crake_tile.odb \
	    $(PNR_RUN) tests/faults/move_pin.tcl > $(OWN_FAULTS)/floorplan/fault.log 2>&1 || { tail -20 $(OWN_FAULTS)/floorplan/fault.log; exit 1; }
	@grep '^fault:' $(OWN_FAULTS)/floorplan/fault.log
	@CHECK_DESIGN=crake_tile CHECK_INPUT=$(OWN_FAULTS)/floorplan/crake_tile.odb \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(OWN_FAULTS)/floorplan/check.log 2>&1; \
	    status=$$?; grep -E '^(floorplan:|FLOORPLAN)' $(OWN_FAULTS)/floorplan/check.log; exit $$status

# The object banks' wrapper of the ECO's patched copy without its scan-shift
# guard, which the SRAM monitor sees in the shift run
.PHONY: fault-sram-monitor
OWN_GUARDED_RTL = $(if $(OWN_DERIVATIVE),$(D12_RTL),$(if $(GRADE_SDC),$(GRADE_RTL),$(ECO_RTL)))
OWN_GUARDED_SOURCES = $(if $(OWN_DERIVATIVE),$(D12_RTL_SOURCES),$(if $(GRADE_SDC),$(GRADE_RTL_SOURCES),$(ECO_RTL_SOURCES)))
fault-sram-monitor: $(OWN_GUARDED_RTL)/.patched
	@mkdir -p $(OWN_FAULTS)/sram_monitor
	@patch -s -p1 -d $(OWN_GUARDED_RTL)/.. -o - < tests/faults/sram_guard_removed.patch > $(OWN_FAULTS)/sram_monitor/crake_sram_256x128.v
	@echo "fault: $(OWN_FAULTS)/sram_monitor/crake_sram_256x128.v holds an object bank wrapper that passes its enables straight to the macro"
	@$(PYTHON) scripts/check_monitors.py --tile-rows $(OWN_TILE_ROWS) --sram --period-ns $(GRADE_PERIOD_NS) --simulator '$(OWN_SIM)' --build $(OWN_FAULTS)/sram_monitor \
	    --sources $(filter-out %/crake_sram_256x128.v,$(OWN_GUARDED_SOURCES)) $(sort $(wildcard tb/models/*.v)) \
	    $(OWN_FAULTS)/sram_monitor/crake_sram_256x128.v

# Faults planted in place
#
# The sign-off command's faults check runs each plant-NAME in its own copy of
# the project and build, then check-NAME there. A plant target overwrites a
# built file, so it stops unless FAULT_COPY=yes is given: never give that in a
# working tree.
FAULT_COPY = no
.PHONY: plant-copy plant-scan plant-sram-shift plant-flat-timing plant-crosstalk plant-vt plant-floorplan plant-drop-in

plant-copy:
	@test "$(FAULT_COPY)" = yes || { echo "fault: planting overwrites built files, and runs only with FAULT_COPY=yes in a copy"; exit 1; }

# The same flop as fault-scan, in the tile's final netlist
plant-scan: plant-copy
	@flop=$$($(OWN_FAULT_FLOP)); \
	    $(PYTHON) tests/faults/scan_enable_low.py $(OWN_TILE_NETLIST) $(OWN_TILE_NETLIST) "$$flop"

# The tile's parasitics at both corners
plant-flat-timing: plant-copy
	@for corner in ss ff; do $(PYTHON) tests/faults/timing_heavy_wires.py \
	    $(OWN_TILE)/views/crake_tile_$$corner.spef $(OWN_TILE)/views/crake_tile_$$corner.spef || exit 1; done

# The top's parasitics at both corners, with the row broadcasts' couplings
# five times larger
plant-crosstalk: plant-copy
	@for corner in ss ff; do $(PYTHON) tests/faults/crosstalk_broadcast_coupling.py \
	    $(OWN_OCE_VIEWS)/$(OWN_TOP)_$$corner.spef $(OWN_OCE_VIEWS)/$(OWN_TOP)_$$corner.spef || exit 1; done

# The release 1.1 top's netlist and chains in place of the guarded top's (the
# ECO top's, or the 1.2 GHz grade's top), as the bad input of the SRAM shift
# check and of the SRAM guard proof. The twelve-tile derivative's own final
# netlist gets object bank 0's enables driven by scan_en instead.
OWN_GUARDED_VIEWS = $(if $(GRADE_SDC),$(OWN_OCE_VIEWS),$(ECO)/views)
plant-sram-shift: plant-copy
ifneq ($(OWN_DERIVATIVE),)
	@$(PYTHON) tests/faults/sram_enable_scan.py $(OWN_OCE_VIEWS)/$(OWN_TOP).v $(OWN_OCE_VIEWS)/$(OWN_TOP).v
else
	@cp $(OWN_SRAM_SHIFT_RELEASED)/crake_oce.v $(OWN_GUARDED_VIEWS)/crake_oce.v
	@cp $(OWN_SRAM_SHIFT_RELEASED)/crake_oce.chains $(OWN_GUARDED_VIEWS)/crake_oce.chains
	@echo "fault: $(OWN_GUARDED_VIEWS) holds the release 1.1 top's netlist and chains"
endif

# The tile's final DEF
plant-vt: plant-copy
	@$(PYTHON) tests/faults/vt_half_slvt.py $(OWN_TILE_DEF) $(OWN_TILE_DEF)

# The tile's final database
plant-floorplan: plant-copy
	@mkdir -p $(OWN_FAULTS)/floorplan
	@FAULT_INPUT=$(OWN_TILE_ODB) FAULT_OUTPUT=$(OWN_TILE_ODB) \
	    $(PNR_RUN) tests/faults/move_pin.tcl > $(OWN_FAULTS)/floorplan/plant.log 2>&1 || { tail -20 $(OWN_FAULTS)/floorplan/plant.log; exit 1; }
	@grep '^fault:' $(OWN_FAULTS)/floorplan/plant.log

# The top's final database, with the first chain pin of tile row 2, which
# lies south of the band in either top, moved to the north edge
.PHONY: plant-floorplan-top
plant-floorplan-top: plant-copy
	@mkdir -p $(OWN_FAULTS)/floorplan
	@FAULT_PIN='scan_in[64]' FAULT_INPUT=$(OWN_OCE)/final/$(OWN_TOP).odb FAULT_OUTPUT=$(OWN_OCE)/final/$(OWN_TOP).odb \
	    $(PNR_RUN) tests/faults/move_pin.tcl > $(OWN_FAULTS)/floorplan/plant_top.log 2>&1 || { tail -20 $(OWN_FAULTS)/floorplan/plant_top.log; exit 1; }
	@grep '^fault:' $(OWN_FAULTS)/floorplan/plant_top.log

# The derivative's slow timing view under the released top's library name
.PHONY: plant-library-merge
plant-library-merge: plant-copy
	@sed -i 's/^\( *library *( *\)$(OWN_TOP)_ss/\1crake_oce_ss/' $(OWN_OCE_VIEWS)/$(OWN_TOP)_ss.lib
	@grep -m1 '^ *library' $(OWN_OCE_VIEWS)/$(OWN_TOP)_ss.lib | sed 's/^/fault: /'

# The grade's top abstract with out_valid moved 2 um along the east edge
plant-drop-in: plant-copy
	@$(PYTHON) tests/faults/lef_move_pin.py $(OWN_DROP_IN_CANDIDATE) $(OWN_DROP_IN_CANDIDATE) out_valid 2
