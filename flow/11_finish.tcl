# ----------------------------------------------------------------------------
# 11_finish.tcl
# Fill, final checks, final database, netlist and GDS
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_timing_libraries
read_db $build_dir/10_eco.odb
set ::clock_tree_built 1
read_mode_constraints
set_parasitic_values
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires above them. Each Vt needs its own, as the gaps beside
# SLVT cells take SLVT fillers.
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

detailed_route -check_only -output_drc $build_dir/11_finish_drc.rpt
set violations 0
if {[file exists $build_dir/11_finish_drc.rpt]} {
    set drc_file [open $build_dir/11_finish_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
}

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

check_spare_cells 11_finish
report_spare_reach 11_finish

write_db  $build_dir/11_finish.odb
write_def $build_dir/11_finish.def
file copy -force $build_dir/11_finish.odb $build_dir/final.odb
file copy -force $build_dir/11_finish.def $build_dir/final.def

# Sign-off compares the netlist with the RTL, so the physical-only cells
# are left out
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The SRAMs and the sensor have no layout in the kit. They stay in the GDS
# as their LEF abstracts (outline and pins), as the stock flow leaves them.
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
exec $python flow/merge_gds.py {*}$merge_arguments > $build_dir/10_merge_gds.log 2>@1
puts [exec grep "^merge_gds:" $build_dir/10_merge_gds.log]

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set report [open $build_dir/11_finish.rpt w]
puts $report [format "router violations     %9d" $violations]
puts $report [format "worst setup slack ss  %9.1f ps" [worst_slack -max -corner ss]]
puts $report [format "worst hold slack ss   %9.1f ps" [worst_slack -min -corner ss]]
puts $report [format "worst hold slack ff   %9.1f ps" [worst_slack -min -corner ff]]
puts $report [format "total negative slack  %9.1f ps" [total_negative_slack -max]]
report_mode_slacks $report
close $report

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
