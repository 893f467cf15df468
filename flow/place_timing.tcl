# Global placement, timing driven

source flow/open.tcl

# A level with FLOW_PLACE_NOISE_CURES = 0 places and repairs without the layout
# tool's crosstalk cures, as the tops' repairs from global route on do; the
# database keeps the setting for the later stages.
if {[info exists env(FLOW_PLACE_NOISE_CURES)] && $env(FLOW_PLACE_NOISE_CURES) == 0} {
    source tools/hooks/noise_cures.tcl
}

# Place again from the first pass, now weighting nets by slack
set density $env(FLOW_DENSITY)
global_placement -timing_driven -skip_initial_place -density $density

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
