# ----------------------------------------------------------------------------
# hold_trace.tcl
# Hold buffers of a layout traced to their endpoints
# ----------------------------------------------------------------------------

# settings.tcl reads IXE_BUILD, which this script never writes to
if {![info exists ::env(IXE_BUILD)]} {
    set ::env(IXE_BUILD) [file dirname $::env(IXE_DB)]
}
source flow/settings.tcl

read_timing_libraries
read_db $::env(IXE_DB)
set_parasitic_values

# read_spef -corner ff annotates nothing here, so the file serves both
# corners and only FF is reported. A file that misses most nets stops the run.
if {[info exists ::env(IXE_SPEF)]} {
    read_spef $::env(IXE_SPEF)
    set parasitics $::env(IXE_SPEF)
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "hold_trace: cannot read the parasitic annotation report"
    }
    set net_count [llength [[ord::get_db_block] getNets]]
    if {$unannotated > 0.05 * $net_count} {
        error "hold_trace: $unannotated of $net_count drivers lack parasitics from $::env(IXE_SPEF)"
    }
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
} else {
    set parasitics "estimated from the global routes"
}

# Hold of an SI pin is the same in func and shift, since the check takes no
# period and scan_en does not condition it in the SDFH cells. Only the chain
# heads on scan_in and the scan_out ports, which func cuts, go untimed here.
set ::clock_tree_built 1
set ::IXE_MODE func
read_sdc [expr {[info exists ::env(IXE_SDC)] ? $::env(IXE_SDC) : "constraints/guadiana_ixe.sdc"}]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold buffers and their endpoints
# ----------------------------------------------------------------------------

proc is_hold_buffer {inst} {
    string match hold* [$inst getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc buffer_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    error "hold_trace: hold buffer [$inst getName] has no input"
}

proc buffer_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "hold_trace: hold buffer [$inst getName] has no output"
}

proc endpoint_kind {master pin} {
    if {$master eq "NULL"} {
        error "hold_trace: no master for an endpoint on pin $pin"
    }
    set cell [$master getName]
    if {[$master isBlock]} {
        if {$cell eq "vt_sensor"} {
            return "sensor pin"
        }
        return "SRAM $cell"
    }
    if {[string match ICG* $cell] || ![$master isSequential]} {
        return "other"
    }
    switch $pin {
        D       { return "register D" }
        SI      { return "register SI" }
        default { return "register SE or other" }
    }
}

set hold_count 0
set hold_masters {}
array set endpoint_kind {}
array set endpoint_port {}
array set endpoint_logic {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr hold_count
    dict incr hold_masters [[$inst getMaster] getName]
    set net [buffer_output_net $inst]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ![is_hold_buffer $load]} {
            set pin [[$iterm getMTerm] getName]
            set master [$load getMaster]
            set endpoint_kind([$load getName]/$pin) [endpoint_kind $master $pin]
            set endpoint_port([$load getName]/$pin) 0
            set endpoint_logic([$load getName]/$pin) \
                [expr {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]}]
        }
    }
    foreach bterm [$net getBTerms] {
        set endpoint_kind([$bterm getName]) "output port"
        set endpoint_port([$bterm getName]) 1
        set endpoint_logic([$bterm getName]) 0
    }
}
if {$hold_count == 0} {
    error "hold_trace: $::env(IXE_DB) holds no hold buffers"
}

# Each endpoint counts the chain of hold buffers right in front of it
array set endpoint_chain {}
foreach name [array names endpoint_kind] {
    if {$endpoint_port($name)} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set net [[$block findITerm $name] getNet]
    }
    set chain {}
    for {set driver [net_driver $net]} {$driver ne "" && [is_hold_buffer $driver]} {set driver [net_driver $net]} {
        lappend chain [$driver getName]
        set net [buffer_input_net $driver]
    }
    set endpoint_chain($name) $chain
}

# ----------------------------------------------------------------------------
# Path figures at FF
# ----------------------------------------------------------------------------

# Returns launch, capture, uncertainty, CRPR, hold time, data arrival, hold
# buffer delay, hold buffer count, slack, endpoint pin and its cell of the
# worst hold path, or an empty list where no path is timed. A pin inside the
# logic takes the worst path through it.
proc path_figures {name is_port through} {
    if {$is_port} {
        set object [get_ports $name]
    } else {
        set object [get_pins $name]
    }
    if {[llength $object] != 1} {
        error "hold_trace: no single timing object for $name"
    }
    set side [expr {$through ? "-through" : "-to"}]
    with_output_to_variable text {
        report_checks -path_delay min -corner ff $side $object -format full_clock_expanded -digits 3
    }
    if {[string match "*No paths found*" $text]} {
        return {}
    }

    # One path for each path group: the one with the least slack counts
    set worst {}
    foreach chunk [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
        set figures [parse_path $name "Startpoint: $chunk"]
        if {![llength $worst] || [lindex $figures 8] < [lindex $worst 8]} {
            set worst $figures
        }
    }
    if {![llength $worst]} {
        error "hold_trace: no path in the report of $name"
    }
    return $worst
}

proc parse_path {name text} {
    set lines [split $text \n]
    if {![regexp -line {^Startpoint: (\S+)} $text -> startpoint]} {
        error "hold_trace: no startpoint in the report of $name"
    }
    set side arrival
    set previous ""
    set launch ""
    set capture ""
    set uncertainty 0.0
    set crpr 0.0
    set hold_time ""
    set arrival ""
    set slack ""
    set buffer_delay 0.0
    set buffer_count 0
    set endpoint ""
    set endpoint_cell ""
    foreach line $lines {
        if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value] && $side eq "arrival"} {
            set arrival $value
            set side required
            set previous ""
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
            set slack $value
            break
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> delay time description]} {
            continue
        }
        set description [string trim $description]
        if {$side eq "arrival"} {
            if {$description eq "input external delay" && $launch eq ""} {
                set launch $previous
            }
            if {$launch eq "" && [regexp {^[\^v] (\S+)} $description -> pin]} {
                if {[string first $startpoint/ $pin] == 0 || $pin eq $startpoint} {
                    set launch $time
                }
            }
            regexp {^[\^v] (\S+) \((\S+)\)$} $description -> endpoint endpoint_cell
            if {[regexp {^[\^v] (hold\d+)/Y } $description]} {
                set buffer_delay [expr {$buffer_delay + $delay}]
                incr buffer_count
            }
        } else {
            switch -glob -- $description {
                "clock uncertainty"             { set capture $previous; set uncertainty $delay }
                "clock reconvergence pessimism" { set crpr $delay }
                "library hold time"             { set hold_time $delay }
                "output external delay"         { set hold_time $delay }
            }
        }
        set previous $time
    }
    foreach field {launch capture hold_time arrival slack} {
        if {[set $field] eq ""} {
            error "hold_trace: no $field in the report of $name"
        }
    }
    list $launch $capture $uncertainty $crpr $hold_time $arrival $buffer_delay $buffer_count $slack \
        $endpoint $endpoint_cell
}

array set figures {}
set untimed {}
foreach name [lsort [array names endpoint_kind]] {
    set figures($name) [path_figures $name $endpoint_port($name) $endpoint_logic($name)]
    if {![llength $figures($name)]} {
        lappend untimed $name
        continue
    }
    if {$endpoint_logic($name)} {
        lassign [lrange $figures($name) end-1 end] endpoint cell
        if {$cell eq "out"} {
            set endpoint_kind($name) "output port"
        } else {
            set endpoint_kind($name) [endpoint_kind [[ord::get_db] findMaster $cell] [lindex [split $endpoint /] end]]
        }
    }
}

array set buffer_kinds {}
foreach name [array names endpoint_kind] {
    foreach buffer $endpoint_chain($name) {
        dict set buffer_kinds($buffer) $endpoint_kind($name) 1
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(IXE_REPORT) w]
puts $report "Hold buffers of $::env(IXE_DB)"
puts $report "Parasitics: $parasitics. Mode func, corner FF, times in ps."
puts $report [format "Repair margins: %s ps at placement and tree, %s ps at global route, %s ps at the ECO." \
    $hold_margin $route_hold_margin $eco_hold_margin]
puts $report ""
puts $report "Hold buffers: $hold_count ([join [lmap {cell count} $hold_masters {format "%s %d" $cell $count}] {, }])"
puts $report "Endpoints behind them: [array size endpoint_kind], of which [llength $untimed] untimed in func"
puts $report ""

# By endpoint kind
set kinds {}
foreach name [array names endpoint_kind] {
    dict lappend kinds $endpoint_kind($name) $name
}
set shared 0
foreach buffer [array names buffer_kinds] {
    if {[dict size $buffer_kinds($buffer)] > 1} {
        incr shared
    }
}
puts $report "1. Hold buffers by endpoint kind"
puts $report ""
puts $report "A chain counts once for every endpoint it ends on. A buffer counts in each kind that it feeds."
puts $report "A chain that ends inside the logic counts for the endpoint of the worst hold path through it."
puts $report ""
puts $report [format "%-28s %9s %10s %12s %10s" "endpoint kind" endpoints "via logic" "chain count" buffers]
puts $report [string repeat - 73]
set order {"register D" "register SI" "register SE or other"}
foreach kind [lsort [dict keys $kinds]] {
    if {[string match "SRAM *" $kind]} {
        lappend order $kind
    }
}
lappend order "sensor pin" "output port" "other"
foreach kind $order {
    if {![dict exists $kinds $kind]} {
        puts $report [format "%-28s %9d %10d %12d %10d" $kind 0 0 0 0]
        continue
    }
    set chains 0
    set logic 0
    set distinct {}
    foreach name [dict get $kinds $kind] {
        incr chains [llength $endpoint_chain($name)]
        incr logic $endpoint_logic($name)
        foreach buffer $endpoint_chain($name) {
            dict set distinct $buffer 1
        }
    }
    puts $report [format "%-28s %9d %10d %12d %10d" $kind [llength [dict get $kinds $kind]] $logic $chains \
        [dict size $distinct]]
}
puts $report [string repeat - 73]
puts $report "Buffers that feed more than one kind: $shared"
puts $report ""

# Endpoints with the longest chains
set ranked [lsort -decreasing -integer -index 1 [lsort -index 0 \
    [lmap name [array names endpoint_kind] {list $name [llength $endpoint_chain($name)]}]]]
puts $report "2. The 20 endpoints with the most hold buffers in front"
puts $report ""
puts $report "A pin inside the logic stands for the worst hold path through it."
puts $report "Skew is capture less launch clock arrival, before CRPR. The data path runs from the launch clock"
puts $report "pin (or the clock edge of an input port) to the endpoint. The requirement is the library hold time"
puts $report "plus the 8 ps uncertainty. Above aim is the slack less the $route_hold_margin ps margin of global route."
puts $report ""
puts $report [format "%-3s %-52s %-20s %4s %7s %8s %6s %6s %7s %7s %6s %7s %7s" \
    "" endpoint kind bufs launch capture skew crpr path "w/o buf" require slack "abv aim"]
set rank 0
foreach item [lrange $ranked 0 19] {
    lassign $item name count
    incr rank
    set label [string map {\\ {}} $name]
    if {![llength $figures($name)]} {
        puts $report [format "%-3d %-52s %-20s %4d   untimed in func" $rank $label $endpoint_kind($name) $count]
        continue
    }
    lassign $figures($name) launch capture uncertainty crpr hold_time arrival buffer_delay buffer_count slack
    set path [expr {$arrival - $launch}]
    puts $report [format "%-3d %-52s %-20s %4d %7.1f %8.1f %6.1f %6.1f %7.1f %7.1f %6.1f %7.1f %7.1f" \
        $rank $label $endpoint_kind($name) $count $launch $capture [expr {$capture - $launch}] $crpr \
        $path [expr {$path - $buffer_delay}] [expr {$hold_time + $uncertainty}] $slack \
        [expr {$slack - $route_hold_margin}]]
}
puts $report ""

# Slack histogram
set bins {-1e9 0 5 8 10 12 15 20 30 50 100 1e9}
set counts [lrepeat [expr {[llength $bins] - 1}] 0]
foreach name [array names figures] {
    if {![llength $figures($name)]} {
        continue
    }
    set slack [lindex $figures($name) 8]
    for {set i 0} {$i < [llength $bins] - 1} {incr i} {
        if {$slack >= [lindex $bins $i] && $slack < [lindex $bins $i+1]} {
            lset counts $i [expr {[lindex $counts $i] + 1}]
            break
        }
    }
}
puts $report "3. FF hold slack of the endpoints behind hold buffers"
puts $report ""
puts $report [format "%-16s %9s" "slack (ps)" endpoints]
puts $report [string repeat - 26]
for {set i 0} {$i < [llength $bins] - 1} {incr i} {
    set low [lindex $bins $i]
    set high [lindex $bins $i+1]
    if {$low < -1e8} {
        set label "under $high"
    } elseif {$high > 1e8} {
        set label "$low and over"
    } else {
        set label "$low to $high"
    }
    puts $report [format "%-16s %9d" $label [lindex $counts $i]]
}
puts $report ""

# Waste by cause. Slack without a chain is the slack less the chain's own
# cell delay, so it leaves out the load and slew that the chain changed.
set removable 0
set waste {}
foreach name [array names figures] {
    if {![llength $figures($name)]} {
        continue
    }
    lassign $figures($name) launch capture uncertainty crpr hold_time arrival buffer_delay buffer_count slack
    set bare [expr {$slack - $buffer_delay}]
    set skew [expr {$capture + $crpr - $launch}]
    set registers [expr {![string match "SRAM *" $endpoint_kind($name)] && $endpoint_kind($name) ni {"output port" "sensor pin" other}}]
    if {$bare >= $route_hold_margin} {
        set cause "meets the margin without its chain"
    } elseif {$bare >= 0} {
        set cause "needed for the margin alone"
    } elseif {$registers && $skew > 0 && $bare + $skew >= 0} {
        set cause "needed for skew alone"
    } else {
        set cause "needed for the requirement"
    }
    dict incr waste "$cause endpoints"
    dict incr waste "$cause buffers" [llength $endpoint_chain($name)]

    # Buffers that could go while the slack stays at the margin, assuming
    # each carries the mean delay of its chain
    if {$buffer_count > 0 && $slack > $route_hold_margin} {
        set each [expr {$buffer_delay / $buffer_count}]
        incr removable [expr {min($buffer_count, int(($slack - $route_hold_margin) / $each))}]
    }
}
puts $report "4. Endpoints by what their chain is needed for"
puts $report ""
puts $report [format "%-40s %9s %12s" cause endpoints "chain count"]
puts $report [string repeat - 63]
foreach cause {"needed for the requirement" "needed for skew alone" "needed for the margin alone" "meets the margin without its chain"} {
    set endpoints [expr {[dict exists $waste "$cause endpoints"] ? [dict get $waste "$cause endpoints"] : 0}]
    set buffers [expr {[dict exists $waste "$cause buffers"] ? [dict get $waste "$cause buffers"] : 0}]
    puts $report [format "%-40s %9d %12d" $cause $endpoints $buffers]
}
puts $report [string repeat - 63]
puts $report "Chain buffers beyond the $route_hold_margin ps margin, by mean delay: $removable"
puts $report ""

if {[llength $untimed]} {
    puts $report "Untimed in func: [string map {\\ {}} [join $untimed {, }]]"
}
close $report
puts "hold_trace: $hold_count hold buffers, [array size endpoint_kind] endpoints, report in $::env(IXE_REPORT)"
