# RTL of the speed grades

# The 1.2 GHz grade reads rtl/ with the release's SRAM scan-shift guard, which
# the released top carries as an ECO, and then the grade's own patches, in
# the order of their names
GRADE_PATCHES = $(if $(GRADE_SDC),eco/sram_shift_guard.patch $(sort $(wildcard grade/*.patch)))
GRADE_RTL = $(if $(GRADE_SDC),$(BUILD)/rtl,rtl)

# $(call grade_rtl,FILES): FILES of rtl/ as the grade reads them
grade_rtl = $(if $(GRADE_SDC),$(patsubst rtl/%,$(GRADE_RTL)/%,$(1)),$(1))

# Every RTL file of the grade, and what must be made before they are read
GRADE_RTL_SOURCES = $(call grade_rtl,$(sort $(wildcard rtl/*.v)))
GRADE_RTL_READY = $(if $(GRADE_SDC),$(GRADE_RTL)/.patched)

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
endif

.PHONY: grade-rtl
grade-rtl: $(GRADE_RTL_READY)
