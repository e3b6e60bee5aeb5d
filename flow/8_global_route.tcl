# ----------------------------------------------------------------------------
# 8_global_route.tcl
# Global route, repair on routed wires, antennas
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_timing_libraries
read_db $build_dir/7_cts.odb
set ::clock_tree_built 1
read_mode_constraints
set_parasitic_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_thread_count $thread_count
set_opt_config -area_per_period $area_per_period

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion the router stops with an error on any overflow
# left after its congestion rounds, which fails the stage
global_route \
    -congestion_report_file $build_dir/8_congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Input ports kept short
# ----------------------------------------------------------------------------

# Repair can leave the first cell of an input far from its pin (cmd_data[52]
# at 57 um in r11's first layout), and the hand-off model then lumps that
# wire into the pin's load, which read input hold 1.2 ps optimistic. Such a
# net gets a buffer at the pin. Pins with no row within reach (the scan pins
# south of the task row) keep their wire.
#
# A buffer whose loads lie beyond far_port_reach drives a long wire, as
# cpl_ready's did over 160 um in r11 with a BUFx2 on the worst path, so it
# is the strongest buffer. The ports are buffered ahead of
# the repair, which may size the buffers but not remove them.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set port_reach  15.0
set far_port_reach 40.0
set core        [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$bterm getBBox]
    set px  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set py  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set loads {}
    set farthest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set farthest [expr {max($farthest, abs($x / double($dbu) - $px) + abs($y / double($dbu) - $py))}]
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {$farthest <= $port_reach || ![llength $loads]} {
        continue
    }

    # Nearest row to the pin
    set nearest ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set rx [expr {min(max($px * $dbu, [$row_box xMin] + 500), [$row_box xMax] - 500)}]
        set ry [expr {([$row_box yMin] + [$row_box yMax]) / 2.0}]
        set distance [expr {(abs($rx - $px * $dbu) + abs($ry - $py * $dbu)) / $dbu}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [expr {$rx / $dbu}] [expr {[$row_box yMin] / double($dbu)}]]
        }
    }
    lassign $nearest distance bx by
    if {$distance > $port_reach} {
        continue
    }
    set master [expr {$farthest > $far_port_reach ? "BUFx12f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $master -load_pins $loads -location [list $bx $by] \
        -buffer_name port_buffer -net_name port_net
    incr port_buffers
    puts [format "global route: %s at %s, whose first cell stood %.1f um from it" $master [$bterm getName] $farthest]
}
puts "global route: $port_buffers input ports buffered at their pins"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

set_opt_config -keep_port_buffers 1
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $route_hold_margin

# A hold buffer can land on a net that spans the task row (wd_in of all eight
# banks), where a BUFx2 left 405 ps of slew against the 320 ps limit
repair_design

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
report_mode_slacks $report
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
