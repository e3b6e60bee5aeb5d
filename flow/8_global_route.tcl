# ----------------------------------------------------------------------------
# 8_global_route.tcl
# Global route, repair on routed wires, antennas
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_timing_libraries
read_db $build_dir/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(IXE_SDC)
set_parasitic_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion the router stops with an error on any overflow
# left after its congestion rounds, which fails the stage
global_route \
    -congestion_report_file $build_dir/8_congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $route_hold_margin

# Route the nets that repair changed, once their cells are legal
global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF carries no antenna rules, so the check finds
# nothing and no diode is placed. The repair stays for a kit that has them.
set antenna_count [check_antennas -report_file $build_dir/8_antenna.rpt]
if {$antenna_count > 0} {
    repair_antennas -ratio_margin 30
    check_antennas -report_file $build_dir/8_antenna.rpt
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [open $build_dir/8_global_route.rpt w]
puts $report [format "worst setup slack ss  %9.1f ps" [worst_slack -max -corner ss]]
puts $report [format "worst hold slack ss   %9.1f ps" [worst_slack -min -corner ss]]
puts $report [format "worst hold slack ff   %9.1f ps" [worst_slack -min -corner ff]]
puts $report [format "total negative slack  %9.1f ps" [total_negative_slack -max]]
puts $report [format "antenna violations    %9d" $antenna_count]
close $report

report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/8_setup_ss.rpt
report_checks -path_delay min -corner ff -format full_clock_expanded > $build_dir/8_hold_ff.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $build_dir/8_global_route.guide
check_spare_cells 8_global_route

write_db  $build_dir/8_global_route.odb
write_def $build_dir/8_global_route.def
