# ----------------------------------------------------------------------------
# 4_global_place.tcl
# Timing-driven global placement with the pins held
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_timing_libraries
read_db $build_dir/3_spare_cells.odb
read_sdc $::env(IXE_SDC)
set_parasitic_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_thread_count $thread_count

# The pins were placed with the floorplan and stay where they are
global_placement \
    -timing_driven \
    -routability_driven \
    -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_design_area

check_spare_cells 4_global_place

write_db  $build_dir/4_global_place.odb
write_def $build_dir/4_global_place.def
