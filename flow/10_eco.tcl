# ----------------------------------------------------------------------------
# 10_eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_timing_libraries
read_db $build_dir/9_detail_route.odb
set ::clock_tree_built 1
read_mode_constraints
set_parasitic_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_thread_count $thread_count
set_opt_config -area_per_period $area_per_period

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slack on extracted wires
# ----------------------------------------------------------------------------

# The routed stage's extraction is read back, since extracting again here
# drops the patches that the router added. Its rules read setup about 5 ps
# worse than the sign-off's extraction, and hold within 2 ps either way.
read_spef $build_dir/9_detail_route.spef
set before [list [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
lassign $before setup hold_ss hold_ff
puts [format "eco: routed slack before, setup ss %.1f ps, hold ss %.1f ps, hold ff %.1f ps" $setup $hold_ss $hold_ff]

set instances_before [llength [$block getInsts]]
set changed [expr {$setup < $eco_setup_margin || min($hold_ss, $hold_ff) < $eco_hold_margin}]

# ----------------------------------------------------------------------------
# Repair and incremental route
# ----------------------------------------------------------------------------

# Only new and resized cells may move: the rest stay locked through
# legalisation. Nets whose pins changed lose their wires and are routed again
# on incremental global routes.
if {$changed} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]
        }]]
    }

    global_route -start_incremental
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {min($hold_ss, $hold_ff) < $eco_hold_margin} {
        repair_hold $eco_hold_margin
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]
        }]]
        if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    global_route -end_incremental
    puts "eco: [expr {[llength [$block getInsts]] - $instances_before}] cells added, $rerouted nets routed again"

    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -output_drc           $build_dir/10_eco_drc.rpt \
        -verbose 1
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations 0
detailed_route -check_only -output_drc $build_dir/10_eco_drc.rpt
if {[file exists $build_dir/10_eco_drc.rpt]} {
    set drc_file [open $build_dir/10_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
}

check_spare_cells 10_eco

write_db  $build_dir/10_eco.odb
write_def $build_dir/10_eco.def

if {$changed} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
set after [list [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
set report [open $build_dir/10_eco.rpt w]
puts $report [format "%-22s %10s %10s" "" before after]
foreach name {"setup slack ss" "hold slack ss" "hold slack ff"} old $before new $after {
    puts $report [format "%-22s %10.1f %10.1f" $name $old $new]
}
puts $report [format "%-22s %10d %10d" "instances" $instances_before [llength [$block getInsts]]]
puts $report [format "%-22s %10s %10d" "router violations" "" $violations]
report_mode_slacks $report
close $report

report_checks -path_delay max -corner ss -format full_clock_expanded > $build_dir/10_setup_ss.rpt
report_checks -path_delay min -corner ff -format full_clock_expanded > $build_dir/10_hold_ff.rpt
