# ----------------------------------------------------------------------------
# 2_repair.tcl
# Timing repair of the patched logic on global routes
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_timing_libraries
read_db $build_dir/1_patch.odb
set ::clock_tree_built 1
read_sdc $::env(IXE_SDC)
set_parasitic_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_thread_count $thread_count

set block [ord::get_db_block]

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]
    }]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Global routes of the patched nets
# ----------------------------------------------------------------------------

# Nets that gained or lost pins in the patch keep the released wires, which
# no longer reach their pins. Their wires go, and the global router routes
# them from scratch.
set patch_nets_file [open $build_dir/1_patch_nets.txt]
set changed_nets [dict create]
foreach name [split [string trim [read $patch_nets_file]] \n] {
    dict set changed_nets $name 1
}
close $patch_nets_file

global_route -start_incremental
dict for {name unused} $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

estimate_parasitics -global_routing
set before [list [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
puts [format "eco: global route slack before repair, setup ss %.1f ps, hold ss %.1f ps, hold ff %.1f ps" {*}$before]
report_checks -path_delay max -corner ss -through [get_cells eco_*] -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} > $build_dir/2_setup_ss_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Released cells are locked, so that sizing, buffering and legalisation touch
# only the patch and what repair adds. Rounds stop once the margins hold.
# Cell moves are left out, so the new cells keep the places that global
# placement gave them in the patch stage.
set instances_before [llength [$block getInsts]]
for {set round 1} {$round <= 3} {incr round} {
    set setup_slack [worst_slack -max -corner ss]
    set hold_slack  [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
    set design_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                                 + [sta::max_fanout_violation_count]}]
    if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $design_violations == 0} {
        break
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set pins_before [dict create]
    foreach net [signal_nets] {
        dict set pins_before [$net getName] [net_pins $net]
    }

    global_route -start_incremental
    if {$design_violations > 0} {
        repair_design
    }
    if {$setup_slack < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    }
    if {$hold_slack < $eco_hold_margin} {
        repair_hold $eco_hold_margin
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    foreach net [signal_nets] {
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set changed_nets $name 1
        }
    }
    global_route -end_incremental

    estimate_parasitics -global_routing
    puts [format "eco: repair round %d, setup ss %.1f ps, hold ss %.1f ps, hold ff %.1f ps" $round \
        [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
}

check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set route_nets {}
foreach name [lsort [dict keys $changed_nets]] {
    if {[$block findNet $name] ne "NULL"} {
        lappend route_nets $name
    }
}
set nets_file [open $build_dir/2_repair_nets.txt w]
puts $nets_file [join $route_nets \n]
close $nets_file

set after [list [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
set report [open $build_dir/2_repair.rpt w]
puts $report [format "%-22s %10s %10s" "" before after]
foreach name {"setup slack ss" "hold slack ss" "hold slack ff"} old $before new $after {
    puts $report [format "%-22s %10.1f %10.1f" $name $old $new]
}
puts $report [format "%-22s %10d %10d" "instances" $instances_before [llength [$block getInsts]]]
puts $report [format "%-22s %10s %10d" "nets to route" "" [llength $route_nets]]
close $report
puts [exec cat $build_dir/2_repair.rpt]

# The retire loop runs from the retire and stage registers through the
# patch back to them, and must close in one cycle
report_checks -path_delay max -corner ss -through [get_cells eco_*] -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout} > $build_dir/2_setup_ss.rpt
report_checks -path_delay max -corner ss -from [get_cells {u_seq.retire_write* u_seq.stage_*}] \
    -to [get_cells {u_seq.retire_write* u_seq.stage_*}] -group_path_count 5 \
    -format full_clock_expanded > $build_dir/2_retire_loop_ss.rpt
report_checks -path_delay min -corner ff -through [get_cells eco_*] -format full_clock_expanded \
    > $build_dir/2_hold_ff.rpt
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/2_repair.odb
