# RTL of the speed grades

# The 1.2 GHz grade reads rtl/ with the release's SRAM scan-shift guard and the
# pose store's write-ready mend, which the released top carries as ECOs, and
# then the grade's own patches, in the order of their names
GRADE_PATCHES = $(if $(GRADE_SDC),eco/sram_shift_guard.patch eco/pose_write_ready.patch $(sort $(wildcard grade/*.patch)))
GRADE_RTL = $(if $(GRADE_SDC),$(BUILD)/rtl,rtl)

# $(call grade_rtl,FILES): FILES of rtl/ as the grade reads them
grade_rtl = $(if $(GRADE_SDC),$(patsubst rtl/%,$(GRADE_RTL)/%,$(1)),$(1))

# Every RTL file of the grade, and what must be made before they are read
GRADE_RTL_SOURCES = $(call grade_rtl,$(sort $(wildcard rtl/*.v)))
GRADE_RTL_READY = $(if $(GRADE_SDC),$(GRADE_RTL)/.patched)

# The grade's top is laid out from a copy without the write-ready mend, which
# a scripted stage then makes on the routed database
# (flow/crake_oce/pose_1200.tcl). Synthesis of the mended copy is the
# reference of the top's equivalence check.
GRADE_BASE_PATCHES = $(if $(GRADE_SDC),eco/sram_shift_guard.patch $(sort $(wildcard grade/*.patch)))
GRADE_BASE_RTL = $(if $(GRADE_SDC),$(BUILD)/base/rtl,rtl)
GRADE_BASE_SOURCES = $(patsubst rtl/%,$(GRADE_BASE_RTL)/%,$(sort $(wildcard rtl/*.v)))

ifneq ($(GRADE_SDC),)
$(eval $(call content_sum,$(BUILD)/rtl.sum,$(sort $(wildcard rtl/*.v)) $(GRADE_PATCHES),patch -p1))
$(GRADE_RTL)/.patched: $(BUILD)/rtl.sum
	@echo "grade: copy the RTL and apply $(GRADE_PATCHES)"
	@rm -rf $(BUILD)/rtl.work && mkdir -p $(BUILD)/rtl.work
	@cp -r rtl $(BUILD)/rtl.work/
	@cd $(BUILD)/rtl.work && for patch in $(GRADE_PATCHES); do \
	    patch -s -p1 < $(CURDIR)/$$patch || exit 1; done
	@rm -rf $(GRADE_RTL) && mv $(BUILD)/rtl.work/rtl $(GRADE_RTL) && rmdir $(BUILD)/rtl.work
	@touch $@
$(GRADE_RTL_SOURCES): $(GRADE_RTL)/.patched ;

$(eval $(call content_sum,$(BUILD)/base/rtl.sum,$(sort $(wildcard rtl/*.v)) $(GRADE_BASE_PATCHES),patch -p1))
$(GRADE_BASE_RTL)/.patched: $(BUILD)/base/rtl.sum
	@echo "grade: copy the RTL for the layout and apply $(GRADE_BASE_PATCHES)"
	@rm -rf $(BUILD)/base/rtl.work && mkdir -p $(BUILD)/base/rtl.work
	@cp -r rtl $(BUILD)/base/rtl.work/
	@cd $(BUILD)/base/rtl.work && for patch in $(GRADE_BASE_PATCHES); do \
	    patch -s -p1 < $(CURDIR)/$$patch || exit 1; done
	@rm -rf $(GRADE_BASE_RTL) && mv $(BUILD)/base/rtl.work/rtl $(GRADE_BASE_RTL) && rmdir $(BUILD)/base/rtl.work
	@touch $@
$(GRADE_BASE_SOURCES): $(GRADE_BASE_RTL)/.patched ;
endif

.PHONY: grade-rtl
grade-rtl: $(GRADE_RTL_READY)
