# Picture of one area of a routed top: the signal nets hidden, the nets of
# FLOW_NETS in one colour and those of FLOW_PATH in another, the cells of
# FLOW_CELLS marked, over FLOW_AREA (x0 y0 x1 y1 in um)

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [split [string trim $env(FLOW_LEFS)]] {
    read_lef $lef
}
read_def $env(FLOW_INPUT)

# Display controls work only inside the window, so the view runs there
set view {
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach net [split $::env(FLOW_NETS)] {
        select -type Net -name $net -highlight 0
    }
    foreach net [split $::env(FLOW_PATH)] {
        select -type Net -name $net -highlight 4
    }
    foreach inst [split $::env(FLOW_CELLS)] {
        select -type Inst -name $inst -highlight 1
    }
    save_image -area [split $::env(FLOW_AREA)] -resolution 0.05 $::env(FLOW_OUTPUT)
}
gui::show $view false
puts "image: wrote $env(FLOW_OUTPUT)"
