# Global placement of the twelve-tile top, timing driven, without crosstalk cures
#
# The top's repairs from global route on run without the layout tool's cures of
# nets that switching neighbours throw (flow/crake_oce/route.tcl), because
# sign-off times without crosstalk. The placer's own repairs and the repair
# before detailed placement still ran with them, and there they cut the inputs
# of the SRAM banks, the tile pins' nets and the wires over the banks and tiles
# into short pieces. In the twelve-tile top, where the band's banks sit right
# under the row of tiles, that gave 14,940 placed buffers against 8,533 in the
# sixteen-tile top (runs/twelve-tile-buffers-2.rst). The setting is kept in the
# database, so the detailed placement and the clock tree stages follow it.
# Coupling is still paid for where sign-off's crosstalk bound reads it: by the
# spacing rule on the long wires and the ECO stage's coupled setup repair.

source flow/open.tcl
source tools/hooks/noise_cures.tcl

# Place again from the first pass, now weighting nets by slack
set density $env(FLOW_DENSITY)
global_placement -timing_driven -skip_initial_place -density $density

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
