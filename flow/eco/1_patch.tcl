# ----------------------------------------------------------------------------
# 1_patch.tcl
# Spare cells take the patch on the released routed database
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/eco/eco_spares.tcl

read_db $::env(IXE_BASE)/11_finish.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Released layout
# ----------------------------------------------------------------------------

# Every cell, fill included, with its master and place: later stages compare
# the layout with this record, and nothing in it may change
write_base_cells $build_dir/eco_base_cells.txt

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set patch [read_patch $::env(IXE_PATCH)]

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name is not in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# Nets that the patch reads, as the released layout has them. A source on a
# changed endpoint is the net that the endpoint loses, so all are looked up
# before any pin moves.
set source_nets [dict create]
foreach gate [dict get $patch gates] {
    dict for {pin source} [dict get $gate pins] {
        if {[dict exists $source cell]} {
            set iterm [find_iterm [find_instance [dict get $source cell]] [dict get $source pin]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco: [dict get $source cell]/[dict get $source pin] has no net"
            }
            dict set source_nets "[dict get $source cell]/[dict get $source pin]" $net
        }
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Free spares of each master: inputs on a cluster's tie net, output open
set free [dict create]
foreach inst [$block getInsts] {
    if {![is_spare $inst] || [string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set open 0
        }
    }
    if {$open} {
        set box [$inst getBBox]
        dict lappend free [[$inst getMaster] getName] \
            [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Fixed points of each gate: the driver of each net that it reads and the
# endpoints that it drives. Gates that feed one another are pulled together.
proc net_driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
    foreach bterm [$net getBTerms] {
        return [lrange [$bterm getFirstPinLocation] 1 2]
    }
    error "eco: net [$net getName] has no driver"
}

set anchors [dict create]
set neighbours [dict create]
set driven_by [dict create]
foreach gate [dict get $patch gates] {
    dict set driven_by [dict get [dict get [dict get $gate pins] Y] new] [dict get $gate name]
}
foreach gate [dict get $patch gates] {
    set name [dict get $gate name]
    dict set anchors $name {}
    dict set neighbours $name {}
    dict for {pin source} [dict get $gate pins] {
        if {$pin eq "Y"} {
            continue
        }
        if {[dict exists $source cell]} {
            dict lappend anchors $name [net_driver_point [dict get $source_nets "[dict get $source cell]/[dict get $source pin]"]]
        } else {
            set other [dict get $driven_by [dict get $source new]]
            dict lappend neighbours $name $other
            dict lappend neighbours $other $name
        }
    }
}
foreach change [dict get $patch changed] {
    set endpoint [dict get $change endpoint]
    set split [string last / $endpoint]
    set iterm [find_iterm [find_instance [string range $endpoint 0 [expr {$split - 1}]]] \
                   [string range $endpoint [expr {$split + 1}] end]]
    dict lappend anchors [dict get $driven_by [dict get [dict get $change source] new]] [lrange [$iterm getAvgXY] 1 2]
}

# Targets: each gate at the mean of its fixed points and its neighbours,
# repeated until the chains settle. Then each gate takes the nearest free
# spare of its master, and the targets are computed again from the spares
# taken, twice.
proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set all_points {}
dict for {name points} $anchors {
    lappend all_points {*}$points
}
set position [dict create]
dict for {name points} $anchors {
    dict set position $name [mean_point $all_points]
}
for {set round 0} {$round < 40} {incr round} {
    set next [dict create]
    dict for {name points} $anchors {
        dict set next $name [mean_point [concat $points [lmap other [dict get $neighbours $name] {dict get $position $other}]]]
    }
    set position $next
}

set masters [dict create]
foreach gate [dict get $patch gates] {
    dict set masters [dict get $gate name] [dict get $gate cell]
}
# Gates with the most fixed points choose first
set order [lsort -command {apply {{a b} {
    expr {[llength [dict get $::anchors $b]] - [llength [dict get $::anchors $a]]}
}}} [dict keys $anchors]]

for {set pass 0} {$pass < 3} {incr pass} {
    set taken [dict create]
    set choice [dict create]
    foreach name $order {
        lassign [dict get $position $name] x y
        set best ""
        set best_distance ""
        foreach spare [dict get $free [dict get $masters $name]] {
            lassign $spare spare_name spare_x spare_y
            if {[dict exists $taken $spare_name]} {
                continue
            }
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco: no free spare [dict get $masters $name] left for gate $name"
        }
        dict set taken [lindex $best 0] 1
        dict set choice $name $best
    }
    if {$pass == 2} {
        break
    }
    set next [dict create]
    dict for {name points} $anchors {
        dict set next $name [mean_point [concat $points [lmap other [dict get $neighbours $name] {
            lrange [dict get $choice $other] 1 2
        }]]]
    }
    set position $next
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

set touched_nets [dict create]
proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

proc patch_net {name} {
    set net [[ord::get_db_block] findNet eco_$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] eco_$name]
    }
    touch $net
    return $net
}

set used {}
foreach gate [dict get $patch gates] {
    set name [dict get $gate name]
    set spare [find_instance [lindex [dict get $choice $name] 0]]
    if {[[$spare getMaster] getName] ne [dict get $gate cell]} {
        error "eco: [$spare getName] is no [dict get $gate cell]"
    }
    # Spares are dont_touch from their insertion, and stay so once rewired
    $spare setDoNotTouch 0
    dict for {pin source} [dict get $gate pins] {
        set iterm [find_iterm $spare $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            touch $old
            # Tie nets are dont_touch as well
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $held
        }
        if {[dict exists $source cell]} {
            set net [dict get $source_nets "[dict get $source cell]/[dict get $source pin]"]
            touch $net
        } else {
            set net [patch_net [dict get $source new]]
        }
        $iterm connect $net
    }
    $spare setDoNotTouch 1
    lappend used [list [$spare getName] $name]
}

foreach change [dict get $patch changed] {
    set endpoint [dict get $change endpoint]
    set split [string last / $endpoint]
    set iterm [find_iterm [find_instance [string range $endpoint 0 [expr {$split - 1}]]] \
                   [string range $endpoint [expr {$split + 1}] end]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect [patch_net [dict get [dict get $change source] new]]
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

set used_file [open $build_dir/eco_spares_used.txt w]
puts $used_file "# spare cell, patch gate"
foreach entry [lsort $used] {
    puts $used_file [join $entry " "]
}
close $used_file

set touched_file [open $build_dir/1_patch_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched_nets]] \n]
close $touched_file

set counts [compare_base_cells $build_dir/eco_base_cells.txt]
check_eco_spares 1_patch $build_dir/eco_spares_used.txt

set distance 0.0
set farthest ""
foreach gate [dict get $patch gates] {
    set name [dict get $gate name]
    lassign [dict get $choice $name] spare x y
    lassign [dict get $position $name] target_x target_y
    set gap [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]
    if {$gap > $distance} {
        set distance $gap
        set farthest $spare
    }
}

set report [open $build_dir/1_patch.rpt w]
puts $report [format "%-30s %9d" "patch gates" [llength [dict get $patch gates]]]
puts $report [format "%-30s %9d" "spare cells used" [llength $used]]
puts $report [format "%-30s %9d" "endpoints rewired" [llength [dict get $patch changed]]]
puts $report [format "%-30s %9d" "nets touched" [dict size $touched_nets]]
foreach kind {added removed resized moved} {
    puts $report [format "%-30s %9d" "cells $kind" [dict get $counts $kind]]
}
puts $report [format "%-30s %9.1f um (%s)" "farthest spare from its target" $distance $farthest]
close $report
puts [exec cat $build_dir/1_patch.rpt]

foreach kind {added removed resized moved} {
    if {[dict get $counts $kind] > 0} {
        error "eco: [dict get $counts $kind] cells $kind"
    }
}

write_db $build_dir/1_patch.odb
