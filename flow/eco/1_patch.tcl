# ----------------------------------------------------------------------------
# 1_patch.tcl
# The patch on the released routed database, in new or spare cells
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/eco/eco_spares.tcl

read_timing_libraries
read_db $::env(IXE_BASE)/11_finish.odb
set ::clock_tree_built 1
set ::IXE_MODE func
read_sdc $::env(IXE_SDC)
set_parasitic_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# new: gates become new cells in free row space beside their logic
# spare: gates take spare cells, and only metal and via layers change
set eco_cells [expr {[info exists ::env(IXE_ECO_CELLS)] ? $::env(IXE_ECO_CELLS) : "spare"}]

# ----------------------------------------------------------------------------
# Released layout
# ----------------------------------------------------------------------------

# Every cell, fill included, with its master and place: later stages compare
# the layout with this record
write_base_cells $build_dir/eco_base_cells.txt

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set patch [read_patch $::env(IXE_PATCH)]
set registers [expr {[dict exists $patch registers] ? [dict get $patch registers] : {}}]
if {$eco_cells eq "spare" && [llength $registers] > 0} {
    error "eco: the spare-cell patch takes no register"
}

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

proc split_pin {text} {
    set split [string last / $text]
    return [list [string range $text 0 [expr {$split - 1}]] [string range $text [expr {$split + 1}] end]]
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
# Targets
# ----------------------------------------------------------------------------

# Fixed points of each gate and register: the driver of each net that it
# reads, the endpoints that it drives, and for a register the register that
# it joins in the chain. Gates that feed one another are pulled together.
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

proc instance_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Output pins of the cells that a patch may hold
set output_pins {Y CON SN}

set anchors [dict create]
set neighbours [dict create]
set driven_by [dict create]
foreach gate [dict get $patch gates] {
    dict for {pin source} [dict get $gate pins] {
        if {[dict exists $source new] && $pin in $output_pins} {
            dict set driven_by [dict get $source new] [dict get $gate name]
        }
    }
    dict set anchors [dict get $gate name] {}
    dict set neighbours [dict get $gate name] {}
}
foreach register $registers {
    set name [dict get $register name]
    dict set anchors $name [list [instance_point [find_instance [dict get $register before]]]]
    dict set neighbours $name {}
}

proc pull {a b} {
    dict lappend ::neighbours $a $b
    dict lappend ::neighbours $b $a
}

foreach gate [dict get $patch gates] {
    set name [dict get $gate name]
    dict for {pin source} [dict get $gate pins] {
        if {$pin in $output_pins} {
            continue
        }
        if {[dict exists $source cell]} {
            dict lappend anchors $name [net_driver_point [dict get $source_nets "[dict get $source cell]/[dict get $source pin]"]]
        } elseif {[dict exists $source register]} {
            pull $name [dict get $source register]
        } else {
            pull $name [dict get $driven_by [dict get $source new]]
        }
    }
}
foreach register $registers {
    pull [dict get $register name] [dict get $driven_by [dict get [dict get $register d] new]]
}
foreach change [dict get $patch changed] {
    lassign [split_pin [dict get $change endpoint]] instance pin
    set iterm [find_iterm [find_instance $instance] $pin]
    dict lappend anchors [dict get $driven_by [dict get [dict get $change source] new]] [lrange [$iterm getAvgXY] 1 2]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Each gate at the mean of its fixed points and its neighbours, repeated
# until the chains settle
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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each gate takes the nearest free spare of its master, and the targets are
# computed again from the spares taken, twice. Gates with the most fixed
# points choose first.
if {$eco_cells eq "spare"} {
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
            dict lappend free [[$inst getMaster] getName] [list [$inst getName] {*}[instance_point $inst]]
        }
    }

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
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# Each new cell starts at its target, inside the core
set core [$block getCoreArea]
proc new_cell {master_name name} {
    global db block core position
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set key $name
    if {[string match eco_* $name]} {
        set key [string range $name 4 end]
    }
    lassign [dict get $position $key] x y
    set width  [$master getWidth]
    set height [$master getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width,  round($x - $width / 2.0)))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, round($y - $height / 2.0)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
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

# With new cells, the patch reads each released net through a buffer placed
# at the net's driver, so that the patch's wires load no released path.
set taps [dict create]
set tap_master BUFx4_ASAP7_75t_L
proc tap_net {net} {
    global taps tap_master db block core added
    if {[dict exists $taps [$net getName]]} {
        return [dict get $taps [$net getName]]
    }
    set count [expr {[dict size $taps] + 1}]
    set master [$db findMaster $tap_master]
    set buffer [odb::dbInst_create $block $master eco_tap_$count]
    lassign [net_driver_point $net] x y
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    # The net's name differs from the buffer's, which a netlist reader needs
    set output [odb::dbNet_create $block eco_tap_${count}_y]
    [$buffer findITerm Y] connect $output
    touch $net
    touch $output
    lappend added $buffer
    dict set taps [$net getName] $output
    return $output
}

proc source_net {source} {
    if {[dict exists $source cell]} {
        set net [dict get $::source_nets "[dict get $source cell]/[dict get $source pin]"]
        if {$::eco_cells eq "new"} {
            return [tap_net $net]
        }
        touch $net
        return $net
    }
    if {[dict exists $source register]} {
        return [patch_net [dict get $source register]_qn]
    }
    return [patch_net [dict get $source new]]
}

set used {}
set added {}
foreach gate [dict get $patch gates] {
    set name [dict get $gate name]
    if {$eco_cells eq "new"} {
        set cell [new_cell [dict get $gate cell] eco_$name]
        lappend added $cell
    } else {
        set cell [find_instance [lindex [dict get $choice $name] 0]]
        if {[[$cell getMaster] getName] ne [dict get $gate cell]} {
            error "eco: [$cell getName] is no [dict get $gate cell]"
        }
        # Spares are dont_touch from their insertion, and stay so once rewired
        $cell setDoNotTouch 0
        lappend used [list [$cell getName] $name]
    }
    dict for {pin source} [dict get $gate pins] {
        set iterm [find_iterm $cell $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            touch $old
            # Tie nets are dont_touch as well
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $held
        }
        $iterm connect [source_net $source]
    }
    if {$eco_cells eq "spare"} {
        $cell setDoNotTouch 1
    }
}

foreach change [dict get $patch changed] {
    lassign [split_pin [dict get $change endpoint]] instance pin
    set iterm [find_iterm [find_instance $instance] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect [patch_net [dict get [dict get $change source] new]]
}

# Registers of the patch join the chain in front of the register whose clock
# and scan enable they take
foreach register $registers {
    set name [dict get $register name]
    set before [find_instance [dict get $register before]]
    set cell [new_cell [dict get $register cell] $name]
    lappend added $cell
    foreach pin {CLK SE} {
        set net [[find_iterm $before $pin] getNet]
        [find_iterm $cell $pin] connect $net
        if {$pin ne "CLK"} {
            touch $net
        }
    }
    set chain_in [find_iterm $before SI]
    set chain_net [$chain_in getNet]
    touch $chain_net
    $chain_in disconnect
    [find_iterm $cell SI] connect $chain_net
    set output [patch_net ${name}_qn]
    [find_iterm $cell QN] connect $output
    $chain_in connect $output
    [find_iterm $cell D] connect [patch_net [dict get [dict get $register d] new]]
    # The clock net takes a sink: it is routed again with the others
    touch [[find_iterm $before CLK] getNet]
}

# Chains of the ECO layout for the scan shift check
set chains_in [open $::env(IXE_BASE)/scan_chains.txt]
set chain_lines [split [string trimright [read $chains_in]] \n]
close $chains_in
set inserted [dict create]
foreach register $registers {
    dict lappend inserted [string map {[ \\[ ] \\]} [dict get $register before]] \
        [string map {[ \\[ ] \\]} [dict get $register name]]
}
set chains_out [open $build_dir/scan_chains.txt w]
set chain {}
proc write_chain {out chain} {
    if {[llength $chain] == 0} {
        return
    }
    lassign [lindex $chain 0] word number first last
    puts $out "chain $number $first $last [expr {[llength $chain] - 1}]"
    foreach line [lrange $chain 1 end] {
        puts $out "    $line"
    }
}
foreach line $chain_lines {
    if {[string match chain* $line]} {
        write_chain $chains_out $chain
        set chain [list $line]
        continue
    }
    set member [string trim $line]
    if {[dict exists $inserted $member]} {
        lappend chain {*}[dict get $inserted $member]
    }
    lappend chain $member
}
write_chain $chains_out $chain
close $chains_out

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------

set removed_fill [place_new_cells $added]

# ----------------------------------------------------------------------------
# Setup repair of the new cells
# ----------------------------------------------------------------------------

# The patch is mapped without timing. The resizer sizes and buffers the new
# cells and their nets on placement estimates, with every released cell and
# net held, and the cells it adds or resizes are legalized again.
if {$eco_cells eq "new"} {
    set new_names [dict create]
    foreach cell $added {
        dict set new_names [$cell getName] 1
    }
    set held_insts {}
    set held_places [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_insts $inst
            dict set held_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![string match eco_* [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    repair_timing -setup -setup_margin [expr {$eco_setup_margin + 20}] -skip_gate_cloning
    report_worst_slack -max -digits 1

    # The resizer may shift held cells aside for a larger one: they go back
    set returned 0
    foreach inst $held_insts {
        $inst setDoNotTouch 0
        lassign [dict get $held_places [$inst getName]] x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            $inst setOrient $orient
            $inst setLocation $x $y
            incr returned
        }
    }
    puts "eco: $returned held cells returned to their places after the resizer"
    foreach net $held_nets {
        $net setDoNotTouch 0
    }

    # Cells that the resizer added are new cells too
    set base_names [dict create]
    set base_file [open $build_dir/eco_base_cells.txt]
    while {[gets $base_file line] >= 0} {
        dict set base_names [lindex $line 0] 1
    }
    close $base_file
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $base_names [$inst getName]]} {
            lappend added $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    touch [$iterm getNet]
                }
            }
        }
    }
    incr removed_fill [place_new_cells $added]
}

# ----------------------------------------------------------------------------
# Clock of the new registers
# ----------------------------------------------------------------------------

# Each new register takes the free-running leaf clock net of the nearest
# released register where it was placed, one register a leaf net, so that no
# leaf net takes more than one sink and its wire stays short (all five on
# the leaf of u_task.result_writeback gave 65.5 ps of clock slew at TT,
# against the limit of 60).
if {[llength $registers] > 0} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && [regexp {^clknet_leaf_\d+_clk_core$} [$net getName]]} {
            lappend leaves [list {*}[instance_point $inst] $net]
        }
    }
    set clock_report {}
    set taken_leaves {}
    foreach register $registers {
        set cell [find_instance [dict get $register name]]
        lassign [instance_point $cell] x y
        set best ""
        set best_distance ""
        foreach leaf $leaves {
            lassign $leaf leaf_x leaf_y net
            if {[lsearch -exact $taken_leaves [$net getName]] >= 0} {
                continue
            }
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set clock_pin [find_iterm $cell CLK]
        set old [$clock_pin getNet]
        if {$old ne $best} {
            touch $old
            $clock_pin disconnect
            $clock_pin connect $best
        }
        touch $best
        lappend taken_leaves [$best getName]
        lappend clock_report [format "%s on %s" [$cell getName] [$best getName]]
    }
    puts "eco: clocks of the new registers: [join $clock_report {, }]"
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

set added_file [open $build_dir/eco_cells_added.txt w]
puts $added_file "# new cell, master, x, y (um)"
foreach cell $added {
    lassign [$cell getLocation] x y
    puts $added_file [format "%s %s %.3f %.3f" [$cell getName] [[$cell getMaster] getName] \
                          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $added_file

# Nets that the resizer took out in rebuilt logic are gone
set touched_file [open $build_dir/1_patch_nets.txt w]
puts $touched_file [join [lsort [lmap name [dict keys $touched_nets] {
    expr {[$block findNet $name] eq "NULL" ? [continue] : $name}
}]] \n]
close $touched_file

set counts [compare_base_cells $build_dir/eco_base_cells.txt]
check_eco_spares 1_patch $build_dir/eco_spares_used.txt

set distance 0.0
set farthest ""
foreach cell $added {
    set name [$cell getName]
    set key $name
    if {[string match eco_* $name]} {
        set key [string range $name 4 end]
    }
    # Buffers at taps and the resizer's cells have no target
    if {![dict exists $position $key]} {
        continue
    }
    lassign [dict get $position $key] target_x target_y
    lassign [instance_point $cell] x y
    set gap [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]
    if {$gap > $distance} {
        set distance $gap
        set farthest $name
    }
}
if {$eco_cells eq "spare"} {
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
}

set report [open $build_dir/1_patch.rpt w]
puts $report [format "%-30s %9s" "cells of the patch" $eco_cells]
puts $report [format "%-30s %9d" "patch gates" [llength [dict get $patch gates]]]
puts $report [format "%-30s %9d" "patch registers" [llength $registers]]
puts $report [format "%-30s %9d" "spare cells used" [llength $used]]
puts $report [format "%-30s %9d" "new cells" [llength $added]]
puts $report [format "%-30s %9d" "of them buffers at taps" [dict size $taps]]
puts $report [format "%-30s %9d" "fill cells taken out" $removed_fill]
puts $report [format "%-30s %9d" "pins rewired" [llength [dict get $patch changed]]]
puts $report [format "%-30s %9d" "nets touched" [dict size $touched_nets]]
foreach kind {added removed resized moved} {
    puts $report [format "%-30s %9d" "cells $kind" [dict get $counts $kind]]
}
puts $report [format "%-30s %9.1f um (%s)" "farthest cell from its target" $distance $farthest]
close $report
puts [exec cat $build_dir/1_patch.rpt]

# Only new cells are added, only fill is taken out, and no released cell
# moves or changes size
if {[dict get $counts added] != [llength $added]} {
    error "eco: [dict get $counts added] cells added, [llength $added] new cells"
}
if {[dict get $counts removed] != $removed_fill} {
    error "eco: [dict get $counts removed] cells removed, $removed_fill fill cells taken out"
}
foreach kind {resized moved} {
    if {[dict get $counts $kind] > 0} {
        error "eco: [dict get $counts $kind] cells $kind"
    }
}

write_db $build_dir/1_patch.odb
