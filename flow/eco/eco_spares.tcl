# ----------------------------------------------------------------------------
# eco_spares.tcl
# Procedures of the metal-only ECO stages
# ----------------------------------------------------------------------------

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

proc read_patch {path} {
    set patch_file [open $path]
    set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|[\[\]{}:,]|[-0-9.eE+]+|true|false|null} [read $patch_file]]
    close $patch_file
    set index 0
    return [json_value $tokens index]
}

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# Every cell of the released layout, fill and taps included
proc write_base_cells {path} {
    set base_file [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $base_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                             [$inst getPlacementStatus]]
    }
    close $base_file
}

# Counts of cells added, removed, resized and moved since the record
proc compare_base_cells {path} {
    set block [ord::get_db_block]
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    set released [dict create]
    set base_file [open $path]
    while {[gets $base_file line] >= 0} {
        lassign $line name master x y orient
        dict set released $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            dict incr counts removed
            continue
        }
        if {$master ne [[$inst getMaster] getName]} {
            dict incr counts resized
        }
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            dict incr counts moved
        }
    }
    close $base_file
    foreach inst [$block getInsts] {
        if {![dict exists $released [$inst getName]]} {
            dict incr counts added
        }
    }
    return $counts
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# Fill is taken out, the new cells are legalized with every other cell
# locked, and each fill cell that no new cell overlaps goes back under its
# name, master and place. The finish stage fills the gaps that are left.
# Returns the number of fill cells that did not go back.
proc place_new_cells {cells} {
    if {[llength $cells] == 0} {
        return 0
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set fill {}
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }

    set new_names [dict create]
    foreach cell $cells {
        dict set new_names [$cell getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # New cells by row and 2 um tile
    set tile [expr {2 * [$block getDefUnits]}]
    set boxes [dict create]
    foreach cell $cells {
        set box [$cell getBBox]
        for {set t [expr {[$box xMin] / $tile}]} {$t <= [$box xMax] / $tile} {incr t} {
            dict lappend boxes [$box yMin],$t [list [$box xMin] [$box xMax]]
        }
    }
    set masters [dict create]
    set left 0
    foreach record $fill {
        lassign $record name master_name x y orient
        if {![dict exists $masters $master_name]} {
            dict set masters $master_name [$db findMaster $master_name]
        }
        set master [dict get $masters $master_name]
        set right [expr {$x + [$master getWidth]}]
        set overlap 0
        for {set t [expr {$x / $tile}]} {$t <= $right / $tile && !$overlap} {incr t} {
            if {![dict exists $boxes $y,$t]} {
                continue
            }
            foreach span [dict get $boxes $y,$t] {
                if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                    set overlap 1
                    break
                }
            }
        }
        if {$overlap} {
            incr left
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return $left
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spare list of the stage, as the base flow writes it, compared with the
# base's insertion: a spare that the patch took keeps its cell and place, and
# every other spare is as inserted, tie nets included
proc check_eco_spares {stage used_path} {
    global build_dir
    set used [dict create]
    set used_file [open $used_path]
    while {[gets $used_file line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        dict set used [lindex $line 0] [lindex $line 1]
    }
    close $used_file

    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_spare $inst]} {
            continue
        }
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set line [list [$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]]
        foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
                           [$inst getITerms]] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$pin eq "CLK" && [string match SDF* $master]} {
                continue
            }
            lappend line $pin=[expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        lappend lines $line
    }
    set lines [lsort $lines]
    set list_file [open $build_dir/${stage}_spares.txt w]
    puts $list_file [join $lines \n]
    close $list_file

    set first [open $::env(IXE_BASE)/3_spare_cells_spares.txt]
    set inserted [lsort [split [string trim [read $first]] \n]]
    close $first
    if {[llength $inserted] != [llength $lines]} {
        error "spare cells in $stage: [llength $lines], inserted [llength $inserted]"
    }
    set unchanged 0
    set taken 0
    foreach before $inserted after $lines {
        set name [lindex $before 0]
        if {[lindex $after 0] ne $name} {
            error "spare cells in $stage: $name is missing"
        }
        if {[dict exists $used $name]} {
            if {[lrange $before 0 5] ne [lrange $after 0 5]} {
                error "spare cells in $stage: $name was [lrange $before 0 5] and is now [lrange $after 0 5]"
            }
            if {[lsearch -glob [lrange $after 6 end] Y=eco_*] < 0} {
                error "spare cells in $stage: $name is listed as used and drives no patch net"
            }
            incr taken
        } elseif {$before ne $after} {
            error "spare cells in $stage: $name was $before and is now $after"
        } else {
            incr unchanged
        }
    }
    if {$taken != [dict size $used]} {
        error "spare cells in $stage: [dict size $used] listed as used, $taken found"
    }
    set report [open $build_dir/${stage}_spares.rpt w]
    puts $report [format "%-30s %6d" "spare cells" [llength $lines]]
    puts $report [format "%-30s %6d" "used by the patch" $taken]
    puts $report [format "%-30s %6d" "as inserted" $unchanged]
    close $report
}

# ----------------------------------------------------------------------------
# Spare buffers
# ----------------------------------------------------------------------------

set eco_buffer_master BUFx2_ASAP7_75t_L

# Hold from a scan input reads worse at sign-off than on this stage's
# extraction: r11's scan_in[9] to its first register read +9.2 ps here and
# +3.1 ps at sign-off, in shift at FF (the reference register of the port
# budget and the long wire from the pins below the task row differ). Paths
# from scan_in keep this much more.
set eco_port_hold_guard 6

# Free spares of a master, nearest first to a point (database units)
proc nearest_free_spare {master x y} {
    set best ""
    set best_distance ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_spare $inst] || [[$inst getMaster] getName] ne $master} {
            continue
        }
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set open 0
            }
        }
        if {!$open} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $master left"
    }
    return $best
}

# A free spare buffer takes the loads of net from its driver. The buffer's
# input joins the net, and the loads move to a new net that it drives.
# Returns the names of the nets whose pins changed.
proc spare_buffer {net loads x y net_name} {
    set block [ord::get_db_block]
    set buffer [nearest_free_spare $::eco_buffer_master $x $y]
    $buffer setDoNotTouch 0
    set input  [$buffer findITerm A]
    set output [$buffer findITerm Y]
    set tie [$input getNet]
    set held [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $input disconnect
    $tie setDoNotTouch $held
    $input connect $net
    set new_net [odb::dbNet_create $block $net_name]
    $output connect $new_net
    foreach load $loads {
        $load disconnect
        $load connect $new_net
    }
    $buffer setDoNotTouch 1
    return [list [$buffer getName] [list [$net getName] [$tie getName] $net_name]]
}

# A new buffer at (x, y) in front of the loads, placed by place_new_cells
proc new_buffer {net loads x y net_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::eco_buffer_master]
    set buffer [odb::dbInst_create $block $master eco_buffer_$net_name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set new_net [odb::dbNet_create $block $net_name]
    [$buffer findITerm Y] connect $new_net
    foreach load $loads {
        $load disconnect
        $load connect $new_net
    }
    return [list $buffer [list [$net getName] $net_name]]
}

# Released cells that changed: only fill may be taken out, and none may move
# or change size. Cells added are new cells and fill.
proc check_new_cells {counts} {
    foreach kind {resized moved} {
        if {[dict get $counts $kind] > 0} {
            error "eco: [dict get $counts $kind] cells $kind"
        }
    }
    set base_file [open $::build_dir/eco_base_cells.txt]
    set block [ord::get_db_block]
    while {[gets $base_file line] >= 0} {
        lassign $line name master
        if {[$block findInst $name] eq "NULL" && ![string match FILLER* $master]} {
            error "eco: $name ($master) was removed"
        }
    }
    close $base_file
}

# Nets whose M1 or M2 wiring lies over the new cells listed in cells_file, so
# that they are routed again with the ECO's nets: the router reaches a new
# cell's pins from there. Returns the list of names.
proc blocking_nets {cells_file prefix} {
    global cell_lefs
    write_def ${prefix}_placed.def
    set arguments [list --def ${prefix}_placed.def --cells $cells_file --out ${prefix}_blocking.txt]
    foreach lef $cell_lefs {
        lappend arguments --lef $lef
    }
    puts [exec python3 scripts/eco_blocking_nets.py {*}$arguments]
    file delete ${prefix}_placed.def
    set handle [open ${prefix}_blocking.txt]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return [lsearch -all -inline -not -exact $names ""]
}
