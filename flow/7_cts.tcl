# ----------------------------------------------------------------------------
# 7_cts.tcl
# Clock trees, port budgets after the tree, repair
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_timing_libraries
read_db $build_dir/6_place_repair.odb
read_sdc $::env(IXE_SDC)
set_parasitic_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_thread_count $thread_count
set_opt_config -area_per_period $area_per_period

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock gates by their register groups
# ----------------------------------------------------------------------------

# Placement leaves each clock gate where its enable logic pulls it, up to
# 100 um from its registers. Each gate moves to the median of the registers
# it clocks, so that its subtree is short and the builder balances it against
# the ungated sinks at the same depth.
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [is_spare $inst]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "clock gate [$inst getName] clocks nothing"
    }
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    incr moved_gates
}
detailed_placement
puts "cts: $moved_gates clock gates moved to their register groups"

# ----------------------------------------------------------------------------
# SRAM clock pins off the core clock
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers, which costs hold buffers on every SRAM output.
# Their clock pins are taken off the core clock here and hung on the register
# tree once it is built.
set core_clock_net [[$block findBTerm clk_core] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "vt_sensor"} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $core_clock_net} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        error "SRAM [$inst getName] has no pin on clk_core"
    }
    foreach iterm $pins {
        $iterm disconnect
    }
    lappend sram_clock_pins [list $inst $pins]
}
puts "cts: [llength $sram_clock_pins] SRAM clock inputs taken off clk_core"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# BUFx12 throughout, on wires estimated on M5. The slew aim is the sign-off
# limit of 60 ps at typical, met at SS so that TT keeps a margin.
set clock_buffer    BUFx12_ASAP7_75t_L
set clock_max_slew  60
set clock_max_skew  30

clock_tree_synthesis \
    -root_buf  $clock_buffer \
    -buf_list  [list $clock_buffer] \
    -max_slew  $clock_max_slew \
    -max_skew  $clock_max_skew

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Root buffer at the pin
# ----------------------------------------------------------------------------

# The builder puts its root buffer where its topology wants it, which was
# about 100 um from the pin in r09. A hand-off model lumps that wire into the
# clock pin's load, where flat timing sees its resistance shield most of it,
# so the model read the block's port timing 2 to 4 ps off. A root within
# root_reach of the pin moves to it, which lengthens its branches by as much
# at most. A root farther away is fed by a new buffer at the pin instead, so
# that the balance of its branches stays.
set root_reach  20.0
set clock_bterm [$block findBTerm clk_core]
set pin_box     [$clock_bterm getBBox]
set pin_x       [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y       [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_iterms {}
foreach iterm [$core_clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_iterms $iterm
    }
}
if {[llength $root_iterms] != 1} {
    error "clk_core drives [llength $root_iterms] pins after the tree, not one root buffer"
}
set root_buffer [[lindex $root_iterms 0] getInst]
set root_box    [$root_buffer getBBox]
set root_distance [expr {(abs(([$root_box xMin] + [$root_box xMax]) / 2 - $pin_x) + \
                          abs(([$root_box yMin] + [$root_box yMax]) / 2 - $pin_y)) / double($dbu)}]
set root_x [expr {$pin_x / double($dbu)}]
set root_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 2 * $row_height}]
if {$root_distance <= $root_reach} {
    $root_buffer setLocation [expr {round(($root_x - [[$root_buffer getMaster] getWidth] / 2.0 / $dbu) * $dbu)}] \
        [expr {round($root_y * $dbu)}]
    puts [format "cts: root buffer %s moved to the pin from %.1f um away" [$root_buffer getName] $root_distance]
} else {
    insert_buffer -buffer_cell $clock_buffer \
        -load_pins [list [get_pins [$root_buffer getName]/[[[lindex $root_iterms 0] getMTerm] getName]]] \
        -location [list $root_x $root_y] -buffer_name clock_root_buffer -net_name clock_root
    set inserted ""
    foreach iterm [[[lindex $root_iterms 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inserted [$iterm getInst]
        }
    }
    if {$inserted eq "" || [[$inserted findITerm A] getNet] ne $core_clock_net} {
        error "no root buffer was inserted"
    }
    $inserted rename clock_root_buffer
    [[$inserted findITerm Y] getNet] rename clock_root
    [[$inserted findITerm Y] getNet] setSigType CLOCK
    puts [format "cts: buffer at the pin inserted ahead of %s, %.1f um away" [$root_buffer getName] $root_distance]
}

# Spare registers are sinks of the tree like the others. Once it is built,
# they are kept out of repair.
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own just above its clock pin, which lies at
# the top corner of the macro. The buffer is fed from the net that feeds a
# leaf buffer of the registers, so the SRAM sits at the depth of the
# registers, and the long wire is on that net rather than on the pin. The
# nearest leaf is not always at the registers' depth (in r05 one SRAM landed
# 87 ps early), so only leaves whose registers arrive within a few ps of the
# mean qualify, and the nearest of those is taken.
# Only buffers of the ungated tree qualify. A leaf behind a clock gate would
# give the SRAM that gate's enable, which changes the function.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ungated [list [list $core_clock_net ""]]
set leaves {}
for {set next 0} {$next < [llength $ungated]} {incr next} {
    lassign [lindex $ungated $next] net driver
    set register_pins {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[string match "BUF*" [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend ungated [list $out $inst]
            }
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend register_pins [$inst getName]/[[$load getMTerm] getName]
        }
    }
    if {[llength $register_pins] && $driver ne ""} {
        set sum 0.0
        foreach name $register_pins {
            set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
        }
        lappend leaves [list $driver [expr {$sum / [llength $register_pins]}] [llength $register_pins]]
    }
}
if {![llength $leaves]} {
    error "no leaf buffers found in the clock tree"
}

# Mean late arrival at the register clock pins, ungated and gated
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
}
set register_mean [expr {$sum / $count}]
set leaf_tolerance 8.0
puts [format "cts: %d ungated leaves, register mean arrival %.1f ps" [llength $leaves] $register_mean]

set index 0
set sram_feeds {}
foreach entry $sram_clock_pins {
    lassign $entry inst pins
    set box   [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    foreach leaf_entry $leaves {
        lassign $leaf_entry leaf arrival
        set offset [expr {abs($arrival - $register_mean)}]
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        # A leaf outside the tolerance counts as 100 um farther per ps
        set cost [expr {$distance + 100 * $dbu * max(0.0, $offset - $leaf_tolerance)}]
        if {$nearest eq "" || $cost < [lindex $nearest 0]} {
            set nearest [list $cost $leaf $distance $arrival]
        }
    }
    lassign $nearest cost leaf distance arrival

    set feed_net  [[$leaf findITerm A] getNet]
    set load_pins {}
    foreach iterm $pins {
        $iterm connect $feed_net
        lappend load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    set x [expr {$pin_x / double($dbu)}]
    set y [expr {[[$inst getBBox] yMax] / double($dbu) + $macro_halo_y + 0.3}]
    insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $load_pins \
        -location [list $x $y] -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
    puts [format "cts: %s fed beside %s, %.1f um from its clock pin, leaf %+.1f ps from the mean" \
        [$inst getName] [$leaf getName] [expr {$distance / double($dbu)}] [expr {$arrival - $register_mean}]]
    lappend sram_feeds [list $inst [lindex $load_pins 0] [lindex $pins 0] $leaf]
    incr index
}

# The feed net's wire from the leaf to the SRAM's buffer makes some SRAMs
# late: in r14's first layout the sequence banks' clock pins came 33 to 38 ps
# after the register mean at SS, which set the skew over registers and SRAMs
# (55.1 ps against 52.6 ps) and the worst hold into the task banks. An SRAM
# more than sram_late_limit off the mean is fed again from the net of the
# ungated tree whose predicted arrival at the SRAM's clock pin lands nearest
# the mean. The prediction adds to the net driver's arrival the wire to the
# SRAM's buffer, at the delay per um that the current feed shows, and the
# buffer's own delay. Taking the delay of the first feed whole made the
# re-fed SRAMs early (r17: up to 49 ps ahead of the mean at SS), because a
# nearer net has a shorter wire.
set sram_late_limit 10.0
set best_feeds [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set tree_nets {}
    foreach entry $ungated {
        lassign $entry net driver
        if {$driver ne ""} {
            lappend tree_nets [list $net $driver [get_property [get_pins [$driver getName]/Y] arrival_max_rise]]
        }
    }
    set moved 0
    foreach feed $sram_feeds {
        lassign $feed inst clock_pin clock_iterm leaf
        set offset [expr {[get_property $clock_pin arrival_max_rise] - $register_mean}]

        # insert_buffer adds a number to the buffer's name, so it is found as
        # the driver of the SRAM's clock net
        set buffer ""
        foreach iterm [[$clock_iterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        set buffer_input [$buffer findITerm A]
        set name [$inst getName]
        if {![dict exists $best_feeds $name] || abs($offset) < abs([lindex [dict get $best_feeds $name] 0])} {
            dict set best_feeds $name [list $offset [$buffer_input getNet]]
        }
        if {abs($offset) <= $sram_late_limit} {
            continue
        }
        set feed_driver ""
        foreach iterm [[$buffer_input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set feed_driver [$iterm getInst]
            }
        }
        lassign [$buffer getLocation] bx by
        lassign [$feed_driver getLocation] fx fy
        set input_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
        set feed_arrival [get_property [get_pins [$feed_driver getName]/Y] arrival_max_rise]
        set feed_distance [expr {max($dbu, abs($fx - $bx) + abs($fy - $by))}]
        set wire_rate [expr {max(0.0, $input_arrival - $feed_arrival) / $feed_distance}]
        set buffer_delay [expr {[get_property $clock_pin arrival_max_rise] - $input_arrival}]

        set best ""
        foreach entry $tree_nets {
            lassign $entry net driver arrival
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $bx) + abs($y - $by)}]
            set predicted [expr {$arrival + $wire_rate * $distance + $buffer_delay}]
            set cost [expr {$distance + 100 * $dbu * max(0.0, abs($predicted - $register_mean) - $leaf_tolerance)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $driver $predicted]
            }
        }
        lassign $best cost net driver predicted
        if {[$buffer_input getNet] eq $net} {
            continue
        }
        $buffer_input disconnect
        $buffer_input connect $net
        incr moved
        puts [format "cts: pass %d, %s came %+.1f ps from the mean, now fed behind %s (predicted %+.1f ps)" \
            $pass [$inst getName] $offset [$driver getName] [expr {$predicted - $register_mean}]]
    }
    if {!$moved} {
        break
    }
}

# A move that the prediction got wrong can leave an SRAM further off than an
# earlier feed did, so each SRAM goes back to the best feed measured
estimate_parasitics -placement
foreach feed $sram_feeds {
    lassign $feed inst clock_pin clock_iterm leaf
    set offset [expr {[get_property $clock_pin arrival_max_rise] - $register_mean}]
    lassign [dict get $best_feeds [$inst getName]] best_offset best_net
    if {abs($offset) <= abs($best_offset) + 1.0} {
        continue
    }
    foreach iterm [[$clock_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer_input [[$iterm getInst] findITerm A]
        }
    }
    $buffer_input disconnect
    $buffer_input connect $best_net
    puts [format "cts: %s back on the feed that gave %+.1f ps (now %+.1f ps)" [$inst getName] $best_offset $offset]
}

# ----------------------------------------------------------------------------
# Sensor divider on the register tree
# ----------------------------------------------------------------------------

# The builder balances the generated sensor clock at the sensor pin, and so
# clocks the divider register that makes it about 160 ps ahead of every other
# register on clk_core. That register moves to an ungated leaf net of matched
# arrival like the SRAMs. The sensor clock then reaches the sensor about 75 ps
# after the registers, which its 30 ps hold takes from the data paths into
# the sensor and hold repair puts back outside the keep-out.
# The registers in the fan-in of the clock buffer, through its logic
set queue [list [[[$block findInst u_sensor_if.u_clock_buffer.u_buffer] findITerm A] getNet]]
set seen {}
set divider ""
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || [[$iterm getInst] getName] in $seen} {
            continue
        }
        set driver [$iterm getInst]
        lappend seen [$driver getName]
        if {[[$driver getMaster] isSequential]} {
            set clock_pin [get_pins [$driver getName]/CLK]
            if {abs([get_property $clock_pin arrival_max_rise] - $register_mean) > $leaf_tolerance} {
                set divider $driver
            }
        } else {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
}
if {$divider eq ""} {
    error "no early register drives the sensor clock buffer"
}
lassign [$divider getLocation] divider_x divider_y
set nearest ""
foreach leaf_entry $leaves {
    lassign $leaf_entry leaf arrival
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $divider_x) + abs($y - $divider_y)}]
    set cost [expr {$distance + 100 * $dbu * max(0.0, abs($arrival - $register_mean) - $leaf_tolerance)}]
    if {$nearest eq "" || $cost < [lindex $nearest 0]} {
        set nearest [list $cost $leaf $distance $arrival]
    }
}
lassign $nearest cost leaf distance arrival
set divider_clock [$divider findITerm CLK]
set old_net [$divider_clock getNet]
$divider_clock disconnect
$divider_clock connect [[$leaf findITerm Y] getNet]

# A branch left without a sink goes
while {[llength [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 0} {
    set driver [lindex [lmap iterm [$old_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
    }
    set next_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    puts "cts: clock buffer left without a sink removed"
    set old_net $next_net
}
puts [format "cts: %s clocked from %s, %.1f um away, leaf %+.1f ps from the mean" [$divider getName] \
    [$leaf getName] [expr {$distance / double($dbu)}] [expr {$arrival - $register_mean}]]

# ----------------------------------------------------------------------------
# Sensor clock
# ----------------------------------------------------------------------------

# clk_sensor has a single sink, the sensor clock pin, and the tree builder
# leaves such a clock without a tree. One buffer south of the keep-out makes
# it a built tree and keeps the slew at the pin low.
set sensor       [get_full_name [lindex [get_cells -hierarchical -filter "ref_name == vt_sensor"] 0]]
set sensor_inst  [$block findInst $sensor]
set sensor_clock [get_pins $sensor/clk]
set driver       [get_pins -of_objects [get_nets -of_objects $sensor_clock] -filter "direction == output"]
if {[get_full_name $driver] eq "u_sensor_if.u_clock_buffer.u_buffer/Y"} {
    set pin_box [[$sensor_inst findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {[[$sensor_inst getBBox] yMin] / double($dbu) - $sensor_keepout - 1.0}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $sensor_clock] \
        -location [list $x $y] -buffer_name sensor_clock_buffer -net_name sensor_clock
}

detailed_placement

# ----------------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------------

# The chains stitched after placement join neighbours that the tree may
# clock from distant branches. The 5% derates on the part of two clock paths
# that they do not share then cost hold buffers on most shift paths (about
# 15,000 in r05). The chains are stitched again in the order of a walk down
# the built tree, so that a shift path mostly joins two registers of one leaf
# net, and otherwise two of sibling leaves.

# Scan port ends: the port buffer's net at scan_in, the port buffer's input
# at scan_out
proc port_buffer {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

set scan_inputs  {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm  [$block findBTerm "scan_in\[$chain\]"]
    set buffer [port_buffer $bterm]
    lappend scan_inputs [expr {$buffer eq "" ? [$bterm getNet] : [[$buffer findITerm Y] getNet]}]
    set bterm  [$block findBTerm "scan_out\[$chain\]"]
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} {
        error "scan_out\[$chain\] has no port buffer"
    }
    lappend scan_outputs [$buffer findITerm A]
}

# Old links off, and the buffers that served only them removed
set scan_registers {}
set loose_nets {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
        lappend scan_registers $inst
        set iterm [$inst findITerm SI]
        lappend loose_nets [$iterm getNet]
        $iterm disconnect
    }
}
foreach iterm $scan_outputs {
    lappend loose_nets [$iterm getNet]
    $iterm disconnect
}
set removed_buffers 0
while {[llength $loose_nets]} {
    set net [lindex $loose_nets 0]
    set loose_nets [lrange $loose_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || $net in $scan_inputs} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend loose_nets $input
    incr removed_buffers
}

# Walk down the tree: the registers on a net in a nearest-neighbour tour from
# the last one visited, then the subtrees below it, the nearest first
proc nearest_first {items x y} {
    set ordered {}
    while {[llength $items]} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $items {
            lassign $item name ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend ordered $item
        lassign $item name x y
    }
    return $ordered
}

proc walk_tree {net} {
    set registers {}
    set subtrees {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK" && ![is_spare $inst]} {
            lappend registers [list $inst $x $y]
        } elseif {[regexp {^(BUF|ICG)} $master]} {
            set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$out getNet] ne "NULL"} {
                lappend subtrees [list [$out getNet] $x $y]
            }
        }
    }
    foreach item [nearest_first $registers {*}$::walk_position] {
        lassign $item inst x y
        lappend ::scan_order $inst
        set ::walk_position [list $x $y]
    }
    foreach item [nearest_first $subtrees {*}$::walk_position] {
        walk_tree [lindex $item 0]
    }
}

set scan_order {}
set walk_position {0 0}
walk_tree $core_clock_net
if {[llength $scan_order] != [llength $scan_registers]} {
    error "tree walk found [llength $scan_order] of [llength $scan_registers] scan registers"
}

# Equal shares of the walk, given to the ports from west to east by the mean
# position of each share
set total [llength $scan_order]
set shares {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lrange $scan_order [expr {$chain * $total / $scan_chain_count}] \
        [expr {($chain + 1) * $total / $scan_chain_count - 1}]]
    set sum 0
    foreach inst $members {
        incr sum [lindex [$inst getLocation] 0]
    }
    lappend shares [list [expr {$sum / [llength $members]}] $members]
}
set shares [lsort -integer -index 0 $shares]
set ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend ports [list [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin] $chain]
}
set ports [lsort -integer -index 0 $ports]

set chain_file [open $build_dir/scan_chains.txt w]
set chains {}
set same_leaf 0
foreach share $shares port $ports {
    set chain   [lindex $port 1]
    set members [lindex $share 1]
    set net     [lindex $scan_inputs $chain]
    set leaf    ""
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq $leaf} {
            incr same_leaf
        }
        set leaf $clock_net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }
    [lindex $scan_outputs $chain] connect $net
    if {[string match "*u_reset_sync*" [[lindex $members end] getName]]} {
        error "chain $chain ends on a synchronizer stage"
    }
    lappend chains [list $chain $members]
}
foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry chain members
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach inst $members {
        puts $chain_file "    [$inst getName]"
    }
}
close $chain_file

set links [expr {$total - $scan_chain_count}]
puts [format "cts: %d scan registers restitched in tree order, %d buffers of the old links removed,\
    %d of %d shift paths within one leaf net" $total $removed_buffers $same_leaf $links]

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again, now those of
# both sign-off modes in place of the flow's one
set ::clock_tree_built 1
read_mode_constraints

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Mirroring moves pins and so the short scan paths, so hold comes after it
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_hold $hold_margin

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $build_dir/7_cts_tree.rpt
report_clock_skew > $build_dir/7_clock_skew.rpt

# Clock arrival at a pin, early and late, by corner
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return {}
    }
    return [list $early $late]
}

# Registers only, without the sensor divider, whose output net is a clock net
set register_pins {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set divider 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set divider 1
        }
    }
    if {!$divider} {
        lappend register_pins $pin
    }
}

set report [open $build_dir/7_cts.rpt w]
puts $report "Clock tree of clk_core: [llength $register_pins] register clock pins"
puts $report [format "%-6s %10s %10s %10s %10s" corner earliest latest mean skew]
foreach corner {ss ff} {
    set low  ""
    set high ""
    set sum  0.0
    foreach pin $register_pins {
        lassign [clock_arrival $pin clk_core $corner] early late
        set middle [expr {($early + $late) / 2.0}]
        set low    [expr {$low eq "" ? $middle : min($low, $middle)}]
        set high   [expr {$high eq "" ? $middle : max($high, $middle)}]
        set sum    [expr {$sum + $middle}]
    }
    set mean($corner) [expr {$sum / [llength $register_pins]}]
    puts $report [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner $low $high $mean($corner) \
        [expr {$high - $low}]]
}

puts $report "\nClock gate groups against the register mean, SS (ps)"
puts $report [format "%-48s %6s %8s %8s %8s" gate sinks gate earliest latest]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match ICG* [[$inst getMaster] getName]] || [is_spare $inst]} {
        continue
    }
    set times {}
    set gate_pin [get_pins [$inst getName]/CLK]
    lassign [clock_arrival $gate_pin clk_core ss] early late
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[string match BUF* [[$sink getMaster] getName]]} {
                lappend queue [[$sink findITerm Y] getNet]
            } else {
                lassign [clock_arrival [get_pins [$sink getName]/[[$iterm getMTerm] getName]] clk_core ss] sink_early sink_late
                lappend times [expr {($sink_early + $sink_late) / 2.0 - $mean(ss)}]
            }
        }
    }
    puts $report [format "%-48s %6d %8.1f %8.1f %8.1f" [$inst getName] [llength $times] \
        [expr {($early + $late) / 2.0 - $mean(ss)}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

puts $report "\nSRAM and sensor clock pins against the register mean (ps)"
puts $report [format "%-40s %10s %10s %10s" pin ss ff slew]
set clock_sinks {}
foreach entry $sram_clock_pins {
    lassign $entry inst pins
    lappend clock_sinks [list [$inst getName]/[[[lindex $pins 0] getMTerm] getName] clk_core]
}
lappend clock_sinks [list $sensor/clk clk_sensor]
foreach entry $clock_sinks {
    lassign $entry name clock
    set pin [get_pins $name]
    set line [format "%-40s" $name]
    foreach corner {ss ff} {
        lassign [clock_arrival $pin $clock $corner] early late
        set middle [expr {($early + $late) / 2.0}]
        if {$clock eq "clk_core"} {
            set middle [expr {$middle - $mean($corner)}]
        }
        append line [format " %10.1f" $middle]
    }
    append line [format " %10.1f" [get_property $pin slew_max_rise]]
    puts $report $line
}

# scan_en tree: the buffers and inverters that repair built behind the port
set tree_cells 0
set queue [list [[$block findBTerm scan_en] getNet]]
set enable_pins {}
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            incr tree_cells
            lappend queue [[[$iterm getInst] findITerm Y] getNet]
        } else {
            lappend enable_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
}
set worst_slew 0.0
foreach name $enable_pins {
    set worst_slew [expr {max($worst_slew, [get_property [get_pins $name] slew_max_rise])}]
}
puts $report [format "\nscan_en tree: %d buffers and inverters, %d enable pins, worst slew %.1f ps" \
    $tree_cells [llength $enable_pins] $worst_slew]

puts $report "\nWorst slack (ps)"
puts $report [format "setup ss %8.1f" [worst_slack -max -corner ss]]
puts $report [format "hold  ss %8.1f" [worst_slack -min -corner ss]]
puts $report [format "hold  ff %8.1f" [worst_slack -min -corner ff]]
report_mode_slacks $report
close $report

report_clock_latency > $build_dir/7_clock_latency.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_spare_cells 7_cts

write_db  $build_dir/7_cts.odb
write_def $build_dir/7_cts.def
