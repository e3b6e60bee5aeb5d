# ----------------------------------------------------------------------------
# timing.tcl
# One mode's timing of an ECO database, on extracted wires
# ----------------------------------------------------------------------------
#
# IXE_ECO_STAGE names the database (NN_stage.odb in the build folder) and
# IXE_MODE the sign-off mode. Writes NN_stage_MODE_timing.txt: the worst
# slacks, then each endpoint below the ECO's margins with its slack.

source flow/settings.tcl
source flow/eco/eco_spares.tcl

set stage $::env(IXE_ECO_STAGE)
set mode  $::env(IXE_MODE)

read_timing_libraries
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(IXE_SDC)
set_parasitic_values
set_thread_count $thread_count
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set out [open $build_dir/${stage}_${mode}_timing.txt w]
puts $out [format "worst setup ss %9.1f" [worst_slack -max -corner ss]]
puts $out [format "worst hold  ss %9.1f" [worst_slack -min -corner ss]]
puts $out [format "worst hold  ff %9.1f" [worst_slack -min -corner ff]]

# Endpoints below the margins, one path each, with the path's start. Hold
# paths from scan inputs are listed up to their larger margin.
set port_margin [expr {$eco_hold_margin + $eco_port_hold_guard}]
foreach {kind corner margin} [list max ss $eco_setup_margin min ss $port_margin min ff $port_margin] {
    set paths [find_timing_paths -path_delay $kind -corner $corner -slack_max $margin \
                   -group_path_count 1000 -endpoint_path_count 1]
    foreach path $paths {
        set start [get_property $path startpoint]
        set from_port [string match scan_in* [get_full_name $start]]
        if {$kind eq "min" && !$from_port && [get_property $path slack] >= $eco_hold_margin} {
            continue
        }
        puts $out [format "%s %s %9.1f %s %s" [expr {$kind eq "max" ? "setup" : "hold"}] $corner \
                       [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                       [expr {$from_port ? "scan_in" : "other"}]]
    }
}
close $out
puts [exec cat $build_dir/${stage}_${mode}_timing.txt]

report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/${stage}_${mode}_setup_ss.rpt
report_checks -path_delay min -corner ff -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/${stage}_${mode}_hold_ff.rpt
