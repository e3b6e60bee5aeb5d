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

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width pitch offset spacing} $grid_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
        -spacing $spacing
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $cut_pitch_m6_m9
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

# The grid leaves the sensor and its keep-out free below M6. Each supply pin
# (M3, south edge) is joined by an M3 wire down through the keep-out to the
# nearest rails of its net, and by an M4 wire from there to the nearest M5
# strap of its net that ends south of the keep-out.
set sensor       [lindex [get_cells -hierarchical -filter "ref_name == vt_sensor"] 0]
set sensor_inst  [$block findInst [get_full_name $sensor]]
set keepout_y    [expr {[[$sensor_inst getBBox] yMin] - [to_dbu $sensor_keepout]}]
set m4_width     [to_dbu 0.096]
set cut_step     [to_dbu 0.072]
set via_m2_m3    [$tech findVia VIA23]
set via_m3_m4    [$tech findVia VIA34]
set via_m4_m5    [$tech findVia VIA45]

set rail_y {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box yMax] <= $keepout_y} {
                lappend rail_y [list [expr {([$box yMin] + [$box yMax]) / 2}] $net_name]
            }
        }
    }
}
set rail_y [lsort -unique -integer -index 0 $rail_y]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pin [$sensor_inst findITerm $net_name]
    set pin_box [$pin getBBox]
    set pin_x0  [$pin_box xMin]
    set pin_x1  [$pin_box xMax]
    set pin_xc  [expr {($pin_x0 + $pin_x1) / 2}]

    # Nearest M5 strap of the net that reaches the keep-out's south edge
    set strap ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                continue
            }
            if {[$box yMin] < $keepout_y - [to_dbu 2.0] && [$box yMax] > $keepout_y - [to_dbu 1.0]} {
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_xc)}]
                if {$strap eq "" || $distance < [lindex $strap 0]} {
                    set strap [list $distance $box]
                }
            }
        }
    }
    if {$strap eq ""} {
        error "no M5 strap of $net_name south of the sensor keep-out"
    }
    set strap_box [lindex $strap 1]
    set strap_xc  [expr {([$strap_box xMin] + [$strap_box xMax]) / 2}]

    # The M3 wire passes the via stacks of the other net's M5 straps, whose
    # M3 pads must stay clear of it
    foreach swire [[$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" \
                    && [$box xMax] > $pin_x0 - [to_dbu 0.15] && [$box xMin] < $pin_x1 + [to_dbu 0.15] \
                    && [$box yMin] < $keepout_y} {
                error "an M5 strap of the other net runs beside the sensor $net_name wire"
            }
        }
    }

    # The M4 wire runs exactly halfway between two rails, below the strap's
    # end, so it keeps clear of the rails' via stacks
    set limit [expr {min($keepout_y, [$strap_box yMax]) - $m4_width}]
    set m4_y ""
    for {set i [expr {[llength $rail_y] - 1}]} {$i > 0} {incr i -1} {
        set middle [expr {([lindex $rail_y $i 0] + [lindex $rail_y [expr {$i - 1}] 0]) / 2}]
        if {$middle < $limit} {
            set m4_y $middle
            break
        }
    }

    # Two rails of the net below the M4 wire
    set rails {}
    foreach entry [lreverse $rail_y] {
        lassign $entry y rail_net
        if {$rail_net eq $net_name && $y < $m4_y && [llength $rails] < 2} {
            lappend rails $y
        }
    }

    set swire [odb::dbSWire_create $net ROUTED]
    set m3_y0 [expr {min([lindex $rails end], $m4_y) - [to_dbu 0.05]}]
    odb::dbSBox_create $swire [$tech findLayer M3] $pin_x0 $m3_y0 $pin_x1 [$pin_box yMin] STRIPE
    set m4_x0 [expr {min($pin_x0, $strap_xc) - [to_dbu 0.08]}]
    set m4_x1 [expr {max($pin_x1, $strap_xc) + [to_dbu 0.08]}]
    odb::dbSBox_create $swire [$tech findLayer M4] $m4_x0 [expr {$m4_y - $m4_width / 2}] \
        $m4_x1 [expr {$m4_y + $m4_width / 2}] STRIPE

    # Cut arrays at 0.072 um pitch, over the cut spacing of 0.034 um
    set half_step [expr {$cut_step / 2}]
    for {set x [expr {$pin_xc - $cut_step}]} {$x <= $pin_xc + $cut_step} {incr x $cut_step} {
        odb::dbSBox_create $swire $via_m3_m4 $x [expr {$m4_y - $half_step}] STRIPE
        odb::dbSBox_create $swire $via_m3_m4 $x [expr {$m4_y + $half_step}] STRIPE
        foreach y $rails {
            odb::dbSBox_create $swire $via_m2_m3 $x $y STRIPE
        }
    }
    foreach dx [list -$half_step $half_step] {
        foreach dy [list -$half_step $half_step] {
            odb::dbSBox_create $swire $via_m4_m5 [expr {$strap_xc + $dx}] [expr {$m4_y + $dy}] STRIPE
        }
    }
    puts [format "power grid: sensor %s joined to rails at y %s and the M5 strap at x %.3f" $net_name \
        [join [lmap y $rails {format %.3f [expr {$y / double($dbu)}]}] " "] [expr {$strap_xc / double($dbu)}]]
}

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

write_db  $build_dir/3_power_grid.odb
write_def $build_dir/3_power_grid.def
