# Read the design

set design $env(FLOW_DESIGN)
set platform $env(FLOW_HOME)/platforms/asap7
puts "open: $design from $env(FLOW_INPUT)"

# Define the slow corner for setup and hold, the fast one for hold, or one alone
set corners $env(FLOW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] 0]
        }
    }
    foreach view [split [string trim [set env(FLOW_VIEWS_$tag)]]] {
        read_liberty -corner $corner $view
    }
}

# Read the netlist into a new database, or open a checkpoint
if {[file extension $env(FLOW_INPUT)] eq ".odb"} {
    read_db $env(FLOW_INPUT)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach lef [split [string trim $env(FLOW_LEFS)]] {
        read_lef $lef
    }
    read_verilog $env(FLOW_INPUT)
    link_design $design
}

# Bar the kit's congested cells and flops without a scan twin, as in synthesis.
# The clock inverters stay out of data paths too: with a setup margin, repair
# took them as repeaters, and the chain files trace only buffers and inverters
# between the flops of a chain.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* CKINVDC*}

# Size within each cell's threshold voltage, so the SLVT share stays as synthesis set it
set_opt_config -keep_sizing_vt 1

# Constraints and wire values
read_sdc $env(FLOW_SDC)
source $platform/setRC.tcl

# Routing layers, once the floorplan has tracks
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    source flow/$design/layers.tcl
}
