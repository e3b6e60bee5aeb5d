# ----------------------------------------------------------------------------
# 3_power_grid.tcl
# Rails, straps, macro grids and the sensor supply
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_timing_libraries
read_db $build_dir/2_scan_swap.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M6 straps of the two nets alternate every half pitch. The first net's strap
# lies a quarter pitch below the middle of the keep-out strip south of the
# sensor, so one strap of each net crosses the strip where the sensor supply
# joins the grid. Each M8 strap lies midway between two M6 straps.
set sensor       [lindex [get_cells -hierarchical -filter "ref_name == vt_sensor"] 0]
set sensor_inst  [$block findInst [get_full_name $sensor]]
set sensor_box   [$sensor_inst getBBox]
set strip_y0     [expr {[$sensor_box yMin] - [to_dbu $sensor_keepout]}]
set strip_y1     [$sensor_box yMin]

set core_y0      [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_pitch     [lindex $grid_straps [expr {[lsearch -exact $grid_straps M6] + 2}]]
set m6_first     [expr {($strip_y0 + $strip_y1) / 2.0 / $dbu - $m6_pitch / 4.0 - $core_y0}]
set sensor_offset(M6) [expr {fmod($m6_first, $m6_pitch)}]
set sensor_offset(M8) [expr {fmod($m6_first + $m6_pitch / 4.0, $m6_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width pitch offset spacing} $grid_straps {
    if {$offset eq "sensor"} {
        set offset [format %.3f $sensor_offset($layer)]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
        -spacing $spacing
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M7 may be at most 0.64 um wide across its direction, and a full stack under
# a 1.6 um M9 strap leaves 1.39 um M7 pads (rule M7.W.2), so the stack is
# held to two columns of cuts.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $cut_pitch_m6_m9 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

foreach {master width pitch offset} $macro_straps {
    define_pdn_grid -macro -cells $master -name macro_$master -voltage_domains CORE \
        -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
    add_pdn_stripe -grid macro_$master -layer M5 -width $width -pitch $pitch -offset $offset
    add_pdn_connect -grid macro_$master -layers {M4 M5}
    add_pdn_connect -grid macro_$master -layers {M5 M6}
}

pdngen

# ----------------------------------------------------------------------------
# Sensor supply
# ----------------------------------------------------------------------------

# Each supply pin (M3, south edge) is joined by an M3 wire of the pin's width
# to M4 bars across the strip, which run outward to the first M5 straps of
# the net beyond the keep-out. A bar is centred on a rail of its own net, so
# it covers that rail's stack on each strap and joins the strap through the
# stack's own cuts. The other net's stacks lie a row away, clear of the
# bar's 0.072 um wide-metal spacing.
set sensor_xc    [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2}]
set keepout_x0   [expr {[$sensor_box xMin] - [to_dbu $sensor_keepout]}]
set keepout_x1   [expr {[$sensor_box xMax] + [to_dbu $sensor_keepout]}]
set bar_half     [expr {[to_dbu $sensor_bar_width] / 2}]
set bar_margin   [to_dbu 0.040]
set top_clear    [to_dbu 0.300]
set cut_step     [to_dbu 0.072]
set half_step    [expr {$cut_step / 2}]
set wide_space   [to_dbu 0.072]
set via_m3_m4    [$tech findVia VIA34]

proc layer_name {box} {
    if {[$box isVia]} {
        return ""
    }
    return [[$box getTechLayer] getName]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

foreach net_name {VDD VSS} {
    set net       [$block findNet $net_name]
    set other_net [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
    set pin_box   [[$sensor_inst findITerm $net_name] getBBox]
    set pin_x0    [$pin_box xMin]
    set pin_x1    [$pin_box xMax]
    set pin_xc    [expr {($pin_x0 + $pin_x1) / 2}]
    set outward   [expr {$pin_xc < $sensor_xc ? -1 : 1}]

    # Rails of the net beside the keep-out, and straps that pass the strip
    set rails  {}
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [layer_name $box]
            if {$layer eq "M2" && [$box yMin] >= $strip_y0 && [$box yMax] <= $strip_y1} {
                lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$layer eq "M5" && [$box yMin] < $strip_y0 && [$box yMax] > $strip_y1 \
                    && ($outward < 0 ? [$box xMax] < $keepout_x0 : [$box xMin] > $keepout_x1)} {
                lappend straps [list [expr {abs($x - $pin_xc)}] $x [$box xMin] [$box xMax]]
            }
        }
    }
    set straps [lrange [lsort -integer -index 0 -unique $straps] 0 [expr {$sensor_straps - 1}]]
    if {[llength $straps] < $sensor_straps} {
        error "fewer than $sensor_straps M5 straps of $net_name pass the sensor strip"
    }
    set bar_ys {}
    foreach y [lsort -integer -unique $rails] {
        if {$y - $bar_half >= $strip_y0 && $y + $bar_half <= $strip_y1 - $top_clear} {
            lappend bar_ys $y
        }
    }
    if {![llength $bar_ys]} {
        error "no rail of $net_name leaves room for a bar in the sensor strip"
    }

    if {$outward < 0} {
        set bar_x0 [expr {[tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 2}]] - $bar_margin}]
        set bar_x1 [expr {$pin_x1 + $bar_margin}]
    } else {
        set bar_x0 [expr {$pin_x0 - $bar_margin}]
        set bar_x1 [expr {[tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 3}]] + $bar_margin}]
    }
    set wire_y0 [expr {[lindex $bar_ys 0] - $bar_half}]

    # Nothing of the other net on M3 or M4 may come within wide-metal
    # spacing of the wire or the bars
    foreach swire [$other_net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [layer_name $box]
            if {$layer eq "M3" && [overlaps $box [expr {$pin_x0 - $wide_space}] $wire_y0 \
                    [expr {$pin_x1 + $wide_space}] $strip_y1]} {
                error "an M3 shape of $other_net lies beside the sensor $net_name wire"
            }
            foreach y $bar_ys {
                if {$layer eq "M4" && [overlaps $box $bar_x0 [expr {$y - $bar_half - $wide_space}] \
                        $bar_x1 [expr {$y + $bar_half + $wide_space}]]} {
                    error "an M4 shape of $other_net lies beside a sensor $net_name bar"
                }
            }
        }
    }

    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$tech findLayer M3] $pin_x0 $wire_y0 $pin_x1 $strip_y1 STRIPE
    foreach y $bar_ys {
        odb::dbSBox_create $swire [$tech findLayer M4] $bar_x0 [expr {$y - $bar_half}] \
            $bar_x1 [expr {$y + $bar_half}] STRIPE
        foreach dx [list -$cut_step 0 $cut_step] {
            foreach dy [list -$half_step $half_step] {
                odb::dbSBox_create $swire $via_m3_m4 [expr {$pin_xc + $dx}] [expr {$y + $dy}] STRIPE
            }
        }
    }
    puts [format "power grid: sensor %s joined by %d bars from x %.3f to %.3f to the M5 straps at x %s" \
        $net_name [llength $bar_ys] [expr {$bar_x0 / double($dbu)}] [expr {$bar_x1 / double($dbu)}] \
        [join [lmap strap $straps {format %.3f [expr {[lindex $strap 1] / double($dbu)}]}] " "]]
}

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

write_db  $build_dir/3_power_grid.odb
write_def $build_dir/3_power_grid.def
