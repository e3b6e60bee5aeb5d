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

# Distance from every placed standard cell to the nearest spare cluster
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[is_spare $inst] && [regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
        lassign [$inst getLocation] x y
        dict lappend clusters $cluster [list $x $y]
    }
}
set centres [lmap {cluster places} $clusters {
    list [expr {([tcl::mathfunc::min {*}[lmap place $places {lindex $place 0}]] + \
                 [tcl::mathfunc::max {*}[lmap place $places {lindex $place 0}]]) / 2}] \
         [expr {([tcl::mathfunc::min {*}[lmap place $places {lindex $place 1}]] + \
                 [tcl::mathfunc::max {*}[lmap place $places {lindex $place 1}]]) / 2}]
}]
set farthest 0
set beyond   0
set cells    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst] || [$master getType] ne "CORE"} {
        continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set farthest [expr {max($farthest, $nearest)}]
    incr beyond [expr {$nearest > 40 * $dbu}]
    incr cells
}
set report [open $build_dir/4_spare_reach.rpt w]
puts $report [format "%d standard cells, %d clusters" $cells [llength $centres]]
puts $report [format "farthest from a cluster      %8.1f um" [expr {$farthest / double($dbu)}]]
puts $report [format "cells beyond 40 um           %8d" $beyond]
close $report

check_spare_cells 4_global_place

write_db  $build_dir/4_global_place.odb
write_def $build_dir/4_global_place.def
