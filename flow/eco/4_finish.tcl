# ----------------------------------------------------------------------------
# 4_finish.tcl
# Fill, checks and final views of the patched layout
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_timing_libraries
read_db $build_dir/3_route.odb
set ::clock_tree_built 1
read_sdc $::env(IXE_SDC)
set_parasitic_values
set_thread_count $thread_count

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

detailed_route -check_only -output_drc $build_dir/4_finish_drc.rpt
set violations 0
if {[file exists $build_dir/4_finish_drc.rpt]} {
    set drc_file [open $build_dir/4_finish_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
}
set antenna_count [check_antennas -report_file $build_dir/4_antenna.rpt]

# Released cells against their record from the patch stage, fillers aside
set added 0
set removed 0
set resized 0
set moved 0
set released [dict create]
set base_file [open $build_dir/eco_base_cells.txt]
while {[gets $base_file line] >= 0} {
    lassign $line name master x y orient
    if {[string match FILLER* $master]} {
        continue
    }
    dict set released $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
close $base_file
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        incr added
    }
}

set nets_file [open $build_dir/2_repair_nets.txt]
set rerouted [llength [split [string trim [read $nets_file]] \n]]
close $nets_file

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

write_db  $build_dir/4_finish.odb
write_def $build_dir/4_finish.def
file copy -force $build_dir/4_finish.odb $build_dir/final.odb
file copy -force $build_dir/4_finish.def $build_dir/final.def

write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set merge_arguments [list \
    --def        $build_dir/final.def \
    --out        $build_dir/final.gds \
    --top        $design_name \
    --technology $platform_dir/KLayout/asap7.lyt \
    --allow-empty {^(fakeram|fakeregfile|vt_sensor)}]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    lappend merge_arguments --lef [file normalize $lef]
}
foreach vt {L SL} {
    lappend merge_arguments --gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec $python flow/merge_gds.py {*}$merge_arguments > $build_dir/4_merge_gds.log 2>@1
puts [exec grep "^merge_gds:" $build_dir/4_merge_gds.log]

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/4_finish.spef

set patch_path [lindex [find_timing_paths -path_delay max -corner ss -through [get_cells eco_*]] 0]
set retire_path [lindex [find_timing_paths -path_delay max -corner ss \
    -from [get_cells {u_seq.retire_write* u_seq.stage_*}] -to [get_cells {u_seq.retire_write* u_seq.stage_*}]] 0]

set report [open $build_dir/4_finish.rpt w]
puts $report [format "cells added           %9d" $added]
puts $report [format "cells removed         %9d" $removed]
puts $report [format "cells resized         %9d" $resized]
puts $report [format "cells moved           %9d" $moved]
puts $report [format "nets rerouted         %9d" $rerouted]
puts $report [format "router violations     %9d" $violations]
puts $report [format "antenna violations    %9d" $antenna_count]
puts $report [format "worst setup slack ss  %9.1f ps" [worst_slack -max -corner ss]]
puts $report [format "worst hold slack ss   %9.1f ps" [worst_slack -min -corner ss]]
puts $report [format "worst hold slack ff   %9.1f ps" [worst_slack -min -corner ff]]
puts $report [format "total negative slack  %9.1f ps" [total_negative_slack -max]]
puts $report [format "setup through patch   %9.1f ps" [get_property $patch_path slack]]
puts $report [format "setup of retire loop  %9.1f ps" [get_property $retire_path slack]]
close $report
puts [exec cat $build_dir/4_finish.rpt]

report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/4_setup_ss.rpt
report_checks -path_delay max -corner ss -through [get_cells eco_*] -group_path_count 10 \
    -format full_clock_expanded > $build_dir/4_patch_setup_ss.rpt
report_checks -path_delay max -corner ss -from [get_cells {u_seq.retire_write* u_seq.stage_*}] \
    -to [get_cells {u_seq.retire_write* u_seq.stage_*}] -format full_clock_expanded \
    > $build_dir/4_retire_loop_ss.rpt
report_checks -path_delay min -corner ff -format full_clock_expanded > $build_dir/4_hold_ff.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
