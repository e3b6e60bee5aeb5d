# ----------------------------------------------------------------------------
# 4_finish.tcl
# Checks and final views of the metal-only ECO layout
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/eco/eco_spares.tcl

read_timing_libraries
read_db $build_dir/3_repair.odb
set ::clock_tree_built 1
set ::IXE_MODE func
read_sdc $::env(IXE_SDC)
set_parasitic_values
set_thread_count $thread_count

set block [ord::get_db_block]

# Fill stays as released in a metal-only ECO. New cells took fill out, and
# the gaps left are filled again under names of their own.
set eco_cells [expr {[info exists ::env(IXE_ECO_CELLS)] ? $::env(IXE_ECO_CELLS) : "spare"}]
if {$eco_cells eq "new"} {
    filler_placement -prefix ECOFILL_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
}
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

set counts [compare_base_cells $build_dir/eco_base_cells.txt]

# New cells other than fill, with their places, for the record and picture
set base_names [dict create]
set base_file [open $build_dir/eco_base_cells.txt]
while {[gets $base_file line] >= 0} {
    dict set base_names [lindex $line 0] 1
}
close $base_file
set added_file [open $build_dir/cells_added.txt w]
puts $added_file "# new cell, master, x, y (um)"
set fill_added 0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    if {[dict exists $base_names [$inst getName]]} {
        continue
    }
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fill_added
        continue
    }
    lassign [$inst getLocation] x y
    puts $added_file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
                          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $added_file
check_eco_spares 4_finish $build_dir/eco_spares_used_repair.txt
file copy -force $build_dir/eco_spares_used_repair.txt $build_dir/spares_used.txt

set routed [dict create]
foreach stage {2_route 3_repair} {
    set nets_file [open $build_dir/${stage}_nets.txt]
    foreach name [split [string trim [read $nets_file]] \n] {
        if {$name ne "" && [$block findNet $name] ne "NULL"} {
            dict set routed $name 1
        }
    }
    close $nets_file
}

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
# Reports
# ----------------------------------------------------------------------------

# Slack of both modes on the repaired layout, from timing.tcl
proc mode_slacks {path} {
    set slacks {}
    set timing_file [open $path]
    while {[gets $timing_file line] >= 0} {
        if {[regexp {^worst (setup|hold)\s+(ss|ff)\s+(\S+)} $line found kind corner slack]} {
            lappend slacks $slack
        }
    }
    close $timing_file
    return $slacks
}

set report [open $build_dir/4_finish.rpt w]
foreach kind {added removed resized moved} {
    puts $report [format "cells %-15s %9d" $kind [dict get $counts $kind]]
}
puts $report [format "fill cells added      %9d" $fill_added]
puts $report [format "nets routed by the ECO %6d" [dict size $routed]]
puts $report [format "router violations     %9d" $violations]
puts $report [format "antenna violations    %9d" $antenna_count]
foreach mode {func shift} {
    lassign [mode_slacks $build_dir/3_repair_${mode}_timing.txt] setup hold_ss hold_ff
    puts $report [format "%-5s setup ss %7.1f ps, hold ss %7.1f ps, hold ff %7.1f ps" $mode $setup $hold_ss $hold_ff]
}
close $report
puts [exec cat $build_dir/4_finish.rpt]

if {$eco_cells eq "new"} {
    check_new_cells $counts
} else {
    foreach kind {added removed resized moved} {
        if {[dict get $counts $kind] > 0} {
            error "eco: [dict get $counts $kind] cells $kind"
        }
    }
}
if {$violations > 0 || $antenna_count > 0} {
    error "eco: $violations router and $antenna_count antenna violations"
}
