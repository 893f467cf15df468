# Top layout picture

set platform $env(FLOW_HOME)/platforms/asap7

# Views and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [split [string trim $env(FLOW_LEFS)]] {
    read_lef $lef
}
read_def $env(FLOW_INPUT)

# Draw cells and macros without the supply mesh and taps, which would cover them.
# Display controls work only inside the window, so the view runs there.
set view {
    gui::fit
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Regions" visible false
    save_image -resolution 0.25 $::env(FLOW_OUTPUT)
}
gui::show $view false
puts "image: wrote $env(FLOW_OUTPUT)"
