# Twelve-tile top pins

# Take the sixteen-tile top's script, which counts the tile rows in the netlist
source flow/crake_oce/pins.tcl
