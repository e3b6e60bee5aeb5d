# ----------------------------------------------------------------------------
# layout_picture.tcl
# Picture of the placed design
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/6_place_repair.def

# The supply nets are hidden, or the straps cover the cells
save_image -resolution 0.2 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $build_dir/6_place_repair.png
