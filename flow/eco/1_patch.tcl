# ----------------------------------------------------------------------------
# 1_patch.tcl
# Functional patch applied to the released routed database
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(IXE_BASE)/11_finish.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

remove_fillers

# ----------------------------------------------------------------------------
# Released placement
# ----------------------------------------------------------------------------

# Later stages compare every released cell with this record
set base_cells [dict create]
set base_file [open $build_dir/eco_base_cells.txt w]
foreach inst [$block getInsts] {
    set record [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set base_cells [$inst getName] $record
    puts $base_file [list [$inst getName] {*}$record]
}
close $base_file

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The patch holds objects, arrays, strings and integers only
proc json_value {tokens index_name} {
    upvar $index_name index
    set token [lindex $tokens $index]
    incr index
    if {$token eq "\{"} {
        set value [dict create]
        while {[lindex $tokens $index] ne "\}"} {
            set key [json_value $tokens index]
            incr index
            dict set value $key [json_value $tokens index]
            if {[lindex $tokens $index] eq ","} {
                incr index
            }
        }
        incr index
        return $value
    }
    if {$token eq "\["} {
        set value {}
        while {[lindex $tokens $index] ne "\]"} {
            lappend value [json_value $tokens index]
            if {[lindex $tokens $index] eq ","} {
                incr index
            }
        }
        incr index
        return $value
    }
    if {[string index $token 0] eq "\""} {
        return [subst -nocommands -novariables [string range $token 1 end-1]]
    }
    return $token
}

set patch_file [open $::env(IXE_PATCH)]
set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|[\[\]{}:,]|[-0-9.eE+]+|true|false|null} [read $patch_file]]
close $patch_file
set index 0
set patch [json_value $tokens index]
unset tokens

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: instance $name is not in the database"
    }
    return $inst
}

# Net of a patch source, made where it does not exist yet
set touched_nets [dict create]
set tie_count 0
proc source_net {source} {
    global block db touched_nets tie_count
    set kind [lindex [dict keys $source] 0]
    switch -- $kind {
        new {
            set name eco_[dict get $source new]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        cell {
            set inst [find_instance [dict get $source cell]]
            set iterm [$inst findITerm [dict get $source pin]]
            if {$iterm eq "NULL"} {
                error "eco: [dict get $source cell] has no pin [dict get $source pin]"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_[$inst getId]_[dict get $source pin]]
                $iterm connect $net
            }
        }
        port {
            set bterm [$block findBTerm [dict get $source port]]
            if {$bterm eq "NULL"} {
                error "eco: no port [dict get $source port]"
            }
            set net [$bterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [dict get $source port]]
                $bterm connect $net
            }
        }
        const {
            set master [expr {[dict get $source const] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            incr tie_count
            set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_$tie_count]
            set net [odb::dbNet_create $block eco_tie_$tie_count]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
        }
        default {
            error "eco: unknown source $source"
        }
    }
    dict set touched_nets [$net getName] 1
    return $net
}

# New cells
set new_cells {}
foreach gate [dict get $patch gates] {
    set name eco_[dict get $gate name]
    set master [$db findMaster [dict get $gate cell]]
    if {$master eq "NULL"} {
        error "eco: no master [dict get $gate cell]"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is already in the database"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach gate [dict get $patch gates] inst $new_cells {
    dict for {pin source} [dict get $gate pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [dict get $gate cell] has no pin $pin"
        }
        $iterm connect [source_net $source]
    }
}

# Changed endpoints
set changed_count 0
foreach change [dict get $patch changed] {
    set endpoint [dict get $change endpoint]
    set split [string last / $endpoint]
    set inst [find_instance [string range $endpoint 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $endpoint [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco: no pin $endpoint"
    }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        dict set touched_nets [$old_net getName] 1
        $iterm disconnect
    }
    $iterm connect [source_net [dict get $change source]]
    incr changed_count
}

# Tie cells join the new cells
foreach inst [$block getInsts] {
    if {[string match eco_tie_* [$inst getName]]} {
        lappend new_cells $inst
    }
}

set new_names [lmap inst $new_cells {$inst getName}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# A cell is dead when no output reaches an input or a port. Registers,
# macros, taps, spare cells and cells on clock nets stay whatever they drive.
proc is_dead {inst} {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isSequential] || [is_spare $inst]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getBTermCount] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set swept_masters [dict create]
set swept_names {}
set nets_removed 0
set candidates [lmap inst [$block getInsts] {$inst getName}]
while {[llength $candidates] > 0} {
    set next {}
    foreach name $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![is_dead $inst]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        dict incr swept_masters [[$inst getMaster] getName]
        lappend swept_names [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[$net getITermCount] + [$net getBTermCount] == 0} {
                dict unset touched_nets [$net getName]
                odb::dbNet_destroy $net
                incr nets_removed
                continue
            }
            dict set touched_nets [$net getName] 1
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend next [[$driver getInst] getName]
            }
        }
    }
    set candidates [lsort -unique $next]
}

set swept_file [open $build_dir/1_patch_swept.txt w]
puts $swept_file [join [lsort $swept_names] \n]
close $swept_file

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the centroid of what it connects: the driver of
# each input and the loads of each output. Pins of released cells are fixed
# points, and new cells follow one another over a few rounds. Left there, the
# patch piles up where its cones meet and detailed routing fails on the
# heap, so a global placement of the new cells alone spreads them out.
set new_cells [lmap name $new_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set inst
}]
set anchors [dict create]
set neighbours [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    dict set anchors $name {}
    dict set neighbours $name {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set output [$iterm isOutputSignal]
        foreach bterm [$net getBTerms] {
            dict lappend anchors $name [lrange [$bterm getFirstPinLocation] 1 2]
        }
        foreach other [$net getITerms] {
            if {$output ? ![$other isInputSignal] : ![$other isOutputSignal]} {
                continue
            }
            set other_name [[$other getInst] getName]
            if {[string match eco_* $other_name]} {
                dict lappend neighbours $name $other_name
            } else {
                dict lappend anchors $name [lrange [$other getAvgXY] 1 2]
            }
        }
    }
}

set all_x 0.0
set all_y 0.0
set all_count 0
dict for {name points} $anchors {
    foreach point $points {
        set all_x [expr {$all_x + [lindex $point 0]}]
        set all_y [expr {$all_y + [lindex $point 1]}]
        incr all_count
    }
}
set position [dict create]
foreach inst $new_cells {
    dict set position [$inst getName] [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
}
for {set round 0} {$round < 40} {incr round} {
    set next_position [dict create]
    dict for {name points} $anchors {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach point [concat $points [lmap other [dict get $neighbours $name] {dict get $position $other}]] {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
        if {$count == 0} {
            dict set next_position $name [dict get $position $name]
        } else {
            dict set next_position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    set position $next_position
}

set core [$block getCoreArea]
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width,  round($x - $width / 2.0)))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, round($y - $height / 2.0)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Released cells stay where they are through placement and legalisation
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -incremental -density $place_density -routability_driven
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        continue
    }
    lassign [dict get $base_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}

set displacement 0.0
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set displacement [expr {max($displacement, abs($placed_x + [[$inst getMaster] getWidth] / 2.0 - $x)
                                                + abs($placed_y + [[$inst getMaster] getHeight] / 2.0 - $y))}]
}

set buffers_swept 0
dict for {master count} $swept_masters {
    if {[regexp {^(BUF|INV|HB)} $master]} {
        incr buffers_swept $count
    }
}

set touched_file [open $build_dir/1_patch_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $touched_file $name
    }
}
close $touched_file

set report [open $build_dir/1_patch.rpt w]
puts $report [format "%-26s %9d" "cells added" [llength $new_cells]]
puts $report [format "%-26s %9d" "  tie cells" $tie_count]
puts $report [format "%-26s %9d" "  patch gates without load" [expr {[llength $new_names] - [llength $new_cells]}]]
puts $report [format "%-26s %9d" "endpoints changed" $changed_count]
puts $report [format "%-26s %9d" "cells swept" [llength $swept_names]]
puts $report [format "%-26s %9d" "  buffers and inverters" $buffers_swept]
puts $report [format "%-26s %9d" "nets removed" $nets_removed]
puts $report [format "%-26s %9d" "nets touched" [dict size $touched_nets]]
puts $report [format "%-26s %9d" "released cells moved" $moved]
puts $report [format "%-26s %9d" "released cells resized" $resized]
puts $report [format "%-26s %9.1f um" "largest move from centroid" [expr {$displacement / $dbu}]]
close $report
puts [exec cat $build_dir/1_patch.rpt]

if {$moved > 0} {
    error "eco: $moved released cells moved"
}

write_db $build_dir/1_patch.odb
