# ----------------------------------------------------------------------------
# 2_route.tcl
# Incremental routing of the patched nets
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_timing_libraries
read_db $build_dir/1_patch.odb
set ::clock_tree_built 1
read_sdc $::env(IXE_SDC)
set_parasitic_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count

set block [ord::get_db_block]

proc destroy_wires {names} {
    global_route -start_incremental
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Every net whose pins changed in the patch loses its wires and takes a new
# global route
set nets_file [open $build_dir/1_patch_nets.txt]
set changed_nets [split [string trim [read $nets_file]] \n]
close $nets_file
destroy_wires $changed_nets

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted nets to route, [llength $changed_nets] changed"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_time_limit 2400
set route_arguments [list \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -droute_time_limit    $route_time_limit \
    -output_drc           $build_dir/2_route_drc.rpt \
    -verbose 1]

# A pin without an access point (DRT-1231) can stop the route on nets the
# patch did not touch. Those nets lose their wires too, and the route runs
# again.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route {*}$route_arguments} message]} {
        break
    }
    if {![string match *DRT-1231* $message] || $attempt == 3} {
        error $message
    }
    set stuck_nets {}
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
        if {[$block findNet $word] ne "NULL"} {
            lappend stuck_nets $word
        }
    }
    puts "eco: DRT-1231 on [llength $stuck_nets] nets, routing them again"
    destroy_wires $stuck_nets
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $build_dir/2_antenna.rpt]
if {$antenna_count > 0} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_arguments
    set antenna_count [check_antennas -report_file $build_dir/2_antenna.rpt]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Count from a fresh check, since the report of the last iteration is not
# written when the route ends clean
set violations 0
detailed_route -check_only -output_drc $build_dir/2_route_drc.rpt
if {[file exists $build_dir/2_route_drc.rpt]} {
    set drc_file [open $build_dir/2_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
}
puts "eco: detailed route left $violations violations, $antenna_count antenna violations"

set report [open $build_dir/2_route.rpt w]
puts $report [format "nets changed          %9d" [llength $changed_nets]]
puts $report [format "nets routed           %9d" $unrouted]
puts $report [format "router violations     %9d" $violations]
puts $report [format "antenna violations    %9d" $antenna_count]
close $report

write_db $build_dir/2_route.odb
write_def $build_dir/2_route.def
