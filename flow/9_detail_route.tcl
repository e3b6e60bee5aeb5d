# ----------------------------------------------------------------------------
# 9_detail_route.tcl
# Detailed route on the global route guides
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_timing_libraries
read_db $build_dir/8_global_route.odb
read_guides $build_dir/8_global_route.guide
set ::clock_tree_built 1
read_mode_constraints
set_parasitic_values
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A clean route takes a few minutes here. The time limit stops a route that
# does not converge, and the violations left are reported instead.
set route_time_limit 2400

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -droute_time_limit    $route_time_limit \
    -output_drc           $build_dir/9_route_drc.rpt \
    -verbose 1

# Count from a fresh check, since the report of the last iteration is not
# written when the route ends clean
set violations 0
detailed_route -check_only -output_drc $build_dir/9_route_drc.rpt
if {[file exists $build_dir/9_route_drc.rpt]} {
    set drc_file [open $build_dir/9_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
}
puts "detail route: $violations violations left"

# The database and DEF are written before extraction, which drops the
# patches the router added
check_spare_cells 9_detail_route

write_db  $build_dir/9_detail_route.odb
write_def $build_dir/9_detail_route.def

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_detail_route.spef
set report [open $build_dir/9_detail_route.rpt w]
puts $report [format "router violations     %9d" $violations]
puts $report [format "worst setup slack ss  %9.1f ps" [worst_slack -max -corner ss]]
puts $report [format "worst hold slack ss   %9.1f ps" [worst_slack -min -corner ss]]
puts $report [format "worst hold slack ff   %9.1f ps" [worst_slack -min -corner ff]]
puts $report [format "total negative slack  %9.1f ps" [total_negative_slack -max]]
report_mode_slacks $report
close $report

report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/9_setup_ss.rpt
report_checks -path_delay min -corner ff -format full_clock_expanded > $build_dir/9_hold_ff.rpt
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
