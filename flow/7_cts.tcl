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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
# SRAMs on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own just above its clock pin, which lies at
# the top corner of the macro. The buffer is fed from the net that feeds the
# leaf buffer nearest the pin, so the SRAM sits at the depth of the
# registers, and the long wire is on that net rather than on the pin.
# Only buffers of the ungated tree qualify. A leaf behind a clock gate would
# give the SRAM that gate's enable, which changes the function.
set ungated [list [list $core_clock_net ""]]
set leaves {}
for {set next 0} {$next < [llength $ungated]} {incr next} {
    lassign [lindex $ungated $next] net driver
    set drives_register 0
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
        } elseif {[[$inst getMaster] isSequential]} {
            set drives_register 1
        }
    }
    if {$drives_register && $driver ne ""} {
        lappend leaves $driver
    }
}
if {![llength $leaves]} {
    error "no leaf buffers found in the clock tree"
}

set index 0
foreach entry $sram_clock_pins {
    lassign $entry inst pins
    set box   [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $leaf]
        }
    }
    lassign $nearest distance leaf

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
    puts [format "cts: %s fed beside %s, %.1f um from its clock pin" [$inst getName] \
        [$leaf getName] [expr {$distance / double($dbu)}]]
    incr index
}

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
# Port budgets after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(IXE_SDC)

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
repair_timing -hold -hold_margin $hold_margin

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
close $report

report_clock_latency > $build_dir/7_clock_latency.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $build_dir/7_cts.odb
write_def $build_dir/7_cts.def
