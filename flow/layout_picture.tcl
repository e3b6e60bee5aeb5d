# ----------------------------------------------------------------------------
# layout_picture.tcl
# Pictures of a stage: layout and routing congestion
# ----------------------------------------------------------------------------

source flow/settings.tcl

set stage  [expr {[info exists ::env(IXE_STAGE)] ? $::env(IXE_STAGE) : "6_place_repair"}]
set output [expr {[info exists ::env(IXE_PICTURE)] ? $::env(IXE_PICTURE) : "$build_dir/$stage"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/$stage.def

# The supply nets are hidden, or the straps cover the cells
save_image -resolution 0.2 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $output.png

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

# The router's own estimate is not kept in the DEF, so the placed design is
# routed globally again here with the flow's layers, for the map alone.
if {$stage eq "6_place_repair"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -allow_congestion
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -resolution 0.2 \
        -display_option {{Nets/Power} false} \
        -display_option {{Nets/Ground} false} \
        -display_option {{Nets/Signal} false} \
        -display_option {{Nets/Clock} false} \
        -display_option {{Heat Maps/Routing Congestion} true} \
        $output.congestion.png
}
