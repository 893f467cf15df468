# Layout picture

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [split [string trim $env(FLOW_LEFS)]] {
    read_lef $lef
}
read_def $env(FLOW_INPUT)

# Draw the cells and pins without the supply nets, which cover every row
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $env(FLOW_OUTPUT)
