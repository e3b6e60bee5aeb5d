# ----------------------------------------------------------------------------
# 3_repair.tcl
# Timing repair of the routed ECO with spare buffers and wires alone
# ----------------------------------------------------------------------------
#
# Reads the endpoints below the margins in both sign-off modes (timing.tcl on
# 2_route) and times the func mode here. A hold endpoint gets a spare buffer
# in front of it; a setup endpoint below the margin is listed.

source flow/settings.tcl
source flow/eco/eco_spares.tcl
source flow/eco/route_held.tcl

read_timing_libraries
read_db $build_dir/2_route.odb
set ::clock_tree_built 1
set ::IXE_MODE func
read_sdc $::env(IXE_SDC)
set_parasitic_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set eco_cells [expr {[info exists ::env(IXE_ECO_CELLS)] ? $::env(IXE_ECO_CELLS) : "spare"}]
set new_buffers {}

proc endpoint_iterm {name} {
    set split [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for endpoint $name"
    }
    return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# Endpoints below the margins in each mode, worst slack of each
set hold_points [dict create]
set setup_points [dict create]
foreach mode {func shift} {
    set timing_file [open $build_dir/2_route_${mode}_timing.txt]
    while {[gets $timing_file line] >= 0} {
        if {[llength $line] != 5 || [lindex $line 0] ni {setup hold}} {
            continue
        }
        lassign $line kind corner slack endpoint start
        set points [expr {$kind eq "hold" ? "hold_points" : "setup_points"}]
        if {![dict exists [set $points] $endpoint] || $slack < [lindex [dict get [set $points] $endpoint] 0]} {
            dict set $points $endpoint [list $slack $mode $corner]
        }
    }
    close $timing_file
}

set repairs {}
set changed_nets [dict create]
file copy -force $build_dir/eco_spares_used.txt $build_dir/eco_spares_used_repair.txt
set used_file [open $build_dir/eco_spares_used_repair.txt a]
set count 0

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

dict for {endpoint record} $hold_points {
    lassign $record slack mode corner
    set iterm [endpoint_iterm $endpoint]
    # The endpoint keeps its func setup margin behind the buffer
    set setup [get_property [get_pins $endpoint] slack_max]
    if {$setup < $eco_setup_margin + 30} {
        lappend repairs [list hold $endpoint $slack $mode $corner - "left: func setup slack $setup ps"]
        continue
    }
    lassign [$iterm getAvgXY] found x y
    incr count
    if {$eco_cells eq "new"} {
        lassign [new_buffer [$iterm getNet] [list $iterm] $x $y eco_hold_$count] buffer_inst nets
        lappend new_buffers $buffer_inst
        set buffer [$buffer_inst getName]
    } else {
        lassign [spare_buffer [$iterm getNet] [list $iterm] $x $y eco_hold_$count] buffer nets
    }
    foreach net $nets {
        dict set changed_nets $net 1
    }
    if {$eco_cells eq "spare"} {
        puts $used_file [list $buffer hold:$endpoint]
    }
    lappend repairs [list hold $endpoint $slack $mode $corner $buffer -]
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Setup below the margin is listed and left: on r11's one such path (the
# cpl_ready input buffer's 160 um wire to the logic), moving the loads off the
# path behind a spare buffer lost 9.4 ps, and wires of double width lost 2.0
# ps (run r12). Only a larger or moved cell would mend it, and the base is
# frozen.
dict for {endpoint record} $setup_points {
    lassign $record slack mode corner
    lappend repairs [list setup $endpoint $slack $mode $corner - "left: no metal-only repair"]
}
close $used_file
set removed_fill [place_new_cells $new_buffers]

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------

set nets [lsort [dict keys $changed_nets]]
if {[llength $new_buffers] > 0} {
    set buffers_file [open $build_dir/3_repair_buffers.txt w]
    foreach buffer $new_buffers {
        puts $buffers_file [$buffer getName]
    }
    close $buffers_file
    set nets [lsort -unique [concat $nets [blocking_nets $build_dir/3_repair_buffers.txt $build_dir/3_repair]]]
}
set nets_file [open $build_dir/3_repair_nets.txt w]
puts $nets_file [join $nets \n]
close $nets_file

set violations 0
set antenna_count 0
if {[llength $nets] > 0} {
    lassign [route_changed_nets $build_dir/3_repair_nets.txt $build_dir/3_repair] violations antenna_count
}

set report [open $build_dir/3_repair.rpt w]
puts $report "# kind endpoint slack-before mode corner spare note"
foreach repair $repairs {
    puts $report $repair
}
puts $report [format "nets routed           %9d" [llength $nets]]
puts $report [format "router violations     %9d" $violations]
puts $report [format "antenna violations    %9d" $antenna_count]
close $report
puts [exec cat $build_dir/3_repair.rpt]

if {$violations > 0 || $antenna_count > 0} {
    error "eco: routing left $violations router and $antenna_count antenna violations"
}

set counts [compare_base_cells $build_dir/eco_base_cells.txt]
if {$eco_cells eq "new"} {
    check_new_cells $counts
} else {
    foreach kind {added removed resized moved} {
        if {[dict get $counts $kind] > 0} {
            error "eco: [dict get $counts $kind] cells $kind"
        }
    }
}
check_eco_spares 3_repair $build_dir/eco_spares_used_repair.txt

write_db  $build_dir/3_repair.odb
write_def $build_dir/3_repair.def
