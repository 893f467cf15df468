# Floorplan

source flow/open.tcl

# Outline and macros of this level
source flow/$design/floorplan.tcl

# Routing tracks of the kit
source $platform/openRoad/make_tracks.tcl
source flow/$design/layers.tcl

# Place tap and end cells at the kit's distance
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

report_design_area
write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
