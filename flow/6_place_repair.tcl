# ----------------------------------------------------------------------------
# 6_place_repair.tcl
# Electrical and timing repair, legal placement, reports
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_timing_libraries
read_db $build_dir/5_scan_stitch.odb
read_mode_constraints
set_parasitic_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_thread_count $thread_count
set_opt_config -area_per_period $area_per_period

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every port gets a buffer of its own, so no port meets logic directly
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

global_route \
    -congestion_report_file $build_dir/6_congestion.rpt \
    -allow_congestion \
    -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $build_dir/6_place_repair.rpt w]
puts $report [format "worst setup slack ss  %9.1f ps" [worst_slack -max -corner ss]]
puts $report [format "worst hold slack ss   %9.1f ps" [worst_slack -min -corner ss]]
puts $report [format "worst hold slack ff   %9.1f ps" [worst_slack -min -corner ff]]
puts $report [format "total negative slack  %9.1f ps" [total_negative_slack -max]]
report_mode_slacks $report
close $report

report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/6_setup_ss.rpt
report_checks -path_delay min -corner ss -format full_clock_expanded > $build_dir/6_hold_ss.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_spare_cells 6_place_repair
report_spare_reach 6_place_repair

write_db  $build_dir/6_place_repair.odb
write_def $build_dir/6_place_repair.def

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_splash -exit flow/layout_picture.tcl > $build_dir/6_picture.log 2>@1
