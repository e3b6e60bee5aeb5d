# ----------------------------------------------------------------------------
# 3_spare_cells.tcl
# Spare cell clusters on a regular grid
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/3_power_grid.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------

# Each row as a list of free intervals: the row less the placement blockages
# and the fixed cells (taps) that lie on it
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc cut {intervals x0 x1} {
    set next {}
    foreach interval $intervals {
        lassign $interval a b
        if {$x1 <= $a || $x0 >= $b} {
            lappend next $interval
            continue
        }
        if {$x0 > $a} {
            lappend next [list $a $x0]
        }
        if {$x1 < $b} {
            lappend next [list $x1 $b]
        }
    }
    return $next
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach box_entry $blocked {
        lassign $box_entry bx0 by0 bx1 by1
        if {$by1 > [$box yMin] && $by0 < [$box yMax]} {
            set free [cut $free $bx0 $bx1]
        }
    }
    lappend rows [list $row [$box yMin] [$box yMax] $free]
}

# ----------------------------------------------------------------------------
# Cluster grid
# ----------------------------------------------------------------------------

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_w  [expr {[$core xMax] - $core_x0}]
set core_h  [expr {[$core yMax] - $core_y0}]
set columns [expr {int(ceil($core_w / double([to_dbu $spare_pitch])))}]
set lines   [expr {int(ceil($core_h / double([to_dbu $spare_pitch])))}]
set step_x  [expr {$core_w / double($columns)}]
set step_y  [expr {$core_h / double($lines)}]
set reach   [expr {[to_dbu $spare_pitch] / 2}]

# Cells of one cluster, split over two rows with a tie cell each
set cluster_cells {}
foreach {master kind count} $spare_cluster {
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster_cells [list $master $kind$index]
    }
}
set half [expr {([llength $cluster_cells] + 1) / 2}]
set row_groups [list [lrange $cluster_cells 0 [expr {$half - 1}]] [lrange $cluster_cells $half end]]

proc group_width {group} {
    set width [[[ord::get_db] findMaster $::spare_tie_master] getWidth]
    foreach cell $group {
        incr width [[[ord::get_db] findMaster [lindex $cell 0]] getWidth]
    }
    return $width
}

# Place a group of cells side by side in the free interval of a row nearest
# to x. Returns the start x, or "" if no interval holds the group.
proc fit {free width x} {
    set best ""
    foreach interval $free {
        lassign $interval a b
        if {$b - $a < $width} {
            continue
        }
        set start [expr {min(max($x - $width / 2, $a), $b - $width)}]
        set start [expr {$::core_x0 + int(ceil(($start - $::core_x0) / 54.0)) * 54}]
        if {$start + $width > $b} {
            set start [expr {$start - 54}]
        }
        if {$start < $a} {
            continue
        }
        set distance [expr {abs($start + $width / 2 - $x)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $start $distance]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
if {$site_dbu != 54} {
    error "site width $site_dbu is not the 54 nm that the packing assumes"
}

set clock_net [[$block findBTerm clk_core] getNet]
set clusters  {}
set centres   {}
set skipped   {}

# A cluster near the point cx, cy: two adjacent rows within reach that hold
# their group. Returns 0 if no pair of rows does.
proc place_cluster {name cx cy} {
    global rows row_groups reach block spare_tie_master clock_net clusters centres dbu

    set best ""
    foreach entry $rows {
        lassign $entry row y0 y1 free
        set distance [expr {abs(($y0 + $y1) / 2 - $cy)}]
        if {$distance > $reach} {
            continue
        }
        set fit0 [fit $free [group_width [lindex $row_groups 0]] $cx]
        if {$fit0 eq ""} {
            continue
        }
        foreach other $rows {
            lassign $other other_row oy0 oy1 other_free
            if {$oy0 != $y1} {
                continue
            }
            set fit1 [fit $other_free [group_width [lindex $row_groups 1]] $cx]
            if {$fit1 eq ""} {
                continue
            }
            set cost [expr {$distance + [lindex $fit0 1] + [lindex $fit1 1]}]
            if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
                set best [list $cost $entry [lindex $fit0 0] $other [lindex $fit1 0]]
            }
        }
    }
    if {$best eq ""} {
        return 0
    }
    lassign $best cost lower lower_x upper upper_x

    set spans {}
    foreach group $row_groups entry [list $lower $upper] start [list $lower_x $upper_x] half_index {0 1} {
        lassign $entry row y0 y1 free
        set tie_net [odb::dbNet_create $block ${name}_tie$half_index]
        set x $start
        foreach cell [concat [list [list $spare_tie_master tielo$half_index]] $group] {
            lassign $cell master_name suffix
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${name}_$suffix]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y0
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {[string match TIE* $master_name]} {
                    $iterm connect $tie_net
                } elseif {$pin eq "CLK" && [string match SDF* $master_name]} {
                    $iterm connect $clock_net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            if {![string match SDF* $master_name]} {
                $inst setDoNotTouch 1
            }
            set x [expr {$x + [$master getWidth]}]
        }
        $tie_net setDoNotTouch 1
        lappend spans $start $x

        # The row's free space loses the cluster's span
        set index [lsearch -exact $rows $entry]
        lset rows $index 3 [cut $free $start $x]
    }
    lappend clusters [list $name [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
        [expr {$lower_x / double($dbu)}] [expr {[lindex $lower 1] / double($dbu)}]]
    lappend centres [list [expr {([tcl::mathfunc::min {*}$spans] + [tcl::mathfunc::max {*}$spans]) / 2}] [lindex $lower 2]]
    return 1
}

for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set cx [expr {round($core_x0 + ($column + 0.5) * $step_x)}]
        set cy [expr {round($core_y0 + ($line + 0.5) * $step_y)}]
        set name [format "spare_c%d%d" $line $column]
        if {![place_cluster $name $cx $cy]} {
            lappend skipped $name
        }
    }
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Grid points over macros get no cluster, which left cells up to 59 um from
# the nearest one in the corners beside the macros (55 cells beyond 40 um in
# r11). Free row space is sampled, and the point farthest from every cluster
# centre gets a cluster of its own while it lies beyond spare_reach. These
# clusters are numbered on from line 9, past the grid's lines.
proc farthest_free_point {} {
    global rows centres
    set worst [list -1 0 0]
    set sample [expr {round(2.0 * $::dbu)}]
    foreach entry $rows {
        lassign $entry row y0 y1 free
        if {($y0 / 270) % 4 != 0} {
            continue
        }
        foreach interval $free {
            lassign $interval a b
            for {set x $a} {$x < $b} {incr x $sample} {
                set nearest ""
                foreach centre $centres {
                    lassign $centre px py
                    set distance [expr {abs($x - $px) + abs($y0 - $py)}]
                    if {$nearest eq "" || $distance < $nearest} {
                        set nearest $distance
                    }
                }
                if {$nearest > [lindex $worst 0]} {
                    set worst [list $nearest $x $y0]
                }
            }
        }
    }
    return $worst
}

set added 0
while {1} {
    lassign [farthest_free_point] distance wx wy
    if {$distance <= [to_dbu $spare_reach]} {
        break
    }
    if {$added >= 10 || ![place_cluster [format "spare_c9%d" $added] $wx $wy]} {
        error [format "spare cells: no cluster fits near (%.1f, %.1f) um, %.1f um from the nearest" \
            [expr {$wx / double($dbu)}] [expr {$wy / double($dbu)}] [expr {$distance / double($dbu)}]]
    }
    incr added
}
lassign [farthest_free_point] distance
puts [format "spare cells: %d clusters added for coverage, free row space at most %.1f um from a cluster" \
    $added [expr {$distance / double($dbu)}]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $build_dir/3_spare_cells.rpt w]
puts $report [format "grid %d x %d at %.2f x %.2f um, %d clusters, %d points over macros" \
    $columns $lines [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [llength $clusters] [llength $skipped]]
puts $report [format "%-12s %10s %10s %10s %10s" cluster grid_x grid_y x y]
foreach cluster $clusters {
    puts $report [format "%-12s %10.2f %10.2f %10.2f %10.2f" {*}$cluster]
}
puts $report "points without a cluster: $skipped"
puts $report [format "clusters added for coverage: %d, free row space at most %.1f um from a cluster" \
    $added [expr {$distance / double($dbu)}]]
close $report

check_spare_cells 3_spare_cells
puts "spare cells: [llength $clusters] clusters of [expr {[llength $cluster_cells] + $spare_ties}] cells"

write_db  $build_dir/3_spare_cells.odb
write_def $build_dir/3_spare_cells.def
