# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets on a placed layout
# ----------------------------------------------------------------------------

source flow/settings.tcl

set def_file   [expr {[info exists ::env(IXE_DEF)] ? $::env(IXE_DEF) : "$build_dir/6_place_repair.def"}]
set chain_file [expr {[info exists ::env(IXE_SCAN_CHAINS)] ? $::env(IXE_SCAN_CHAINS) : "$build_dir/scan_chains.txt"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc result {item passed detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-22s %-4s %s" $item [expr {$passed ? "PASS" : "FAIL"}] $detail]
}

# Routed shapes of a net as {layer x0 y0 x1 y1}, a via as a point on each
# of its two layers
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes  {}
    set layer   ""
    set last    ""
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last  ""
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                lassign $last x0 y0
                lassign $point x1 y1
                lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            }
            set last $point
        } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
            if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
            } else {
                set via [$decoder getVia]
            }
            set layer [[$via getTopLayer] getName]
            if {$last ne ""} {
                lassign $last x y
                lappend shapes [list [[$via getBottomLayer] getName] $x $y $x $y]
                lappend shapes [list $layer $x $y $x $y]
            }
        }
    }
    return $shapes
}

# A DEF holds no core box, so the core is the die less the flow's margin
set die     [$block getDieArea]
set margin  [expr {round($core_margin * $dbu)}]
set core    [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
    [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set core_w  [um [$core dx]]
set core_h  [um [$core dy]]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells (taps and scan registers included) plus macros over the
# core, after placement and repair and before the clock tree
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
result utilization [expr {abs($utilization - 56.0) <= 2.0 && $target_util == 0.56}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, target 56 +- 2)" \
        $utilization $cell_area $macro_area [expr {$core_w * $core_h}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set ratio [expr {$core_h / $core_w}]
result outline [expr {abs($ratio - 1.6) <= 0.008 && $aspect_ratio == 1.6}] \
    [format "core %.3f x %.3f um, height over width %.4f (1.6 +- 0.5%%, west and east long)" \
        $core_w $core_h $ratio]

# ----------------------------------------------------------------------------
# Sensor keep-out
# ----------------------------------------------------------------------------

set sensor ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vt_sensor"} {
        set sensor $inst
    }
}
if {$sensor eq ""} {
    result sensor_keepout 0 "no vt_sensor instance"
} else {
    set box [$sensor getBBox]
    set ko  [expr {round(3.0 * $dbu)}]
    set kx0 [expr {[$box xMin] - $ko}]
    set ky0 [expr {[$box yMin] - $ko}]
    set kx1 [expr {[$box xMax] + $ko}]
    set ky1 [expr {[$box yMax] + $ko}]

    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $kx0 && [$cell xMin] < $kx1 && [$cell yMax] > $ky0 && [$cell yMin] < $ky1} {
            lappend intruders [$inst getName]
        }
    }
    result sensor_cells [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells within 3 um of the sensor [lrange $intruders 0 4]"

    # Supply shapes and routed wires on M1 to M5 over the sensor
    set low_layers {M1 M2 M3 M4 M5}
    set shapes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$sbox getTechLayer] getName]]
                }
                if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax] \
                        && [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
                    foreach layer $layers {
                        if {$layer in $low_layers} {
                            lappend shapes "[$net getName] $layer"
                        }
                    }
                }
            }
        }
        foreach shape [wire_shapes $net] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer in $low_layers && $x1 > [$box xMin] && $x0 < [$box xMax] \
                    && $y1 > [$box yMin] + round(0.3 * $dbu) && $y0 < [$box yMax]} {
                lappend shapes "[$net getName] $layer"
            }
        }
    }
    result sensor_layers [expr {[llength $shapes] == 0}] \
        "[llength $shapes] shapes on M1 to M5 over the sensor [lrange $shapes 0 4]"

    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]}]
    set middle [expr {$cx > [$core dx] / 3.0 && $cx < 2.0 * [$core dx] / 3.0 \
        && $cy > [$core dy] / 3.0 && $cy < 2.0 * [$core dy] / 3.0}]
    result sensor_place $middle [format "centre at %.2f, %.2f um in the core, middle third" [um $cx] [um $cy]]
}

# Row pieces under 14 um beside macros get no tap
set narrow 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $min_row_width} {
        incr narrow
    }
}
result narrow_rows [expr {$narrow == 0}] "$narrow row pieces under $min_row_width um"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set edge_of {
    rx_          west
    dma_         east
    cmd_         north
    txf_         north
    cpl_         north
    reg_         north
    pm_          north
    clk_core     north
    rst_n        north
    scan_        south
}
set wrong {}
set pin_count 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {prefix edge} $edge_of {
        if {[string match "${prefix}*" $name]} {
            set expected $edge
        }
    }
    set pin [lindex [$term getBPins] 0]
    if {$pin eq "" || $expected eq ""} {
        lappend wrong "$name unplaced or unknown"
        continue
    }
    set pbox [lindex [$pin getBoxes] 0]
    set x [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set y [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    set distances [list \
        west  [expr {$x - [$die xMin]}] \
        east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] \
        north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set layer [[$pbox getTechLayer] getName]
    if {$side ne $expected || $layer ni {M4 M5 M6 M7}} {
        lappend wrong "$name on $side $layer"
    }
    incr pin_count
}
result pin_sides [expr {[llength $wrong] == 0}] \
    "$pin_count pins, [llength $wrong] off their edge or layer [lrange $wrong 0 4]"

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

set bad {}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad "[$inst getName] [$inst getOrient]"
    }
}
result macro_orientation [expr {[llength $bad] == 0 && $macros == 19}] \
    "$macros macros, [llength $bad] not R0 or MY [lrange $bad 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set lengths {}
set missing {}
set last_names {}
if {[file exists $chain_file]} {
    set handle [open $chain_file]
    set last ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain\s+\d+\s+\S+\s+\S+\s+(\d+)} $line -> length]} {
            if {$last ne ""} {
                lappend last_names $last
            }
            lappend lengths $length
        } elseif {[string trim $line] ne ""} {
            set last [string trim $line]
            set inst [$block findInst $last]
            if {$inst eq "NULL" || ![string match "SDFH*" [[$inst getMaster] getName]]} {
                lappend missing $last
            }
        }
    }
    lappend last_names $last
    close $handle
}
set chain_ok [expr {[llength $lengths] == $scan_chain_count && [llength $missing] == 0}]
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    set chain_ok [expr {$chain_ok && $longest - $shortest <= 1}]
    foreach name $last_names {
        if {[string match "*u_reset_sync*" $name]} {
            set chain_ok 0
        }
    }
    set detail "[llength $lengths] chains of $shortest to $longest registers,\
        [llength $missing] not scan registers in the layout"
} else {
    set detail "no chains in $chain_file"
}
result scan_chains $chain_ok $detail

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set allowed {M1 M2 M3 M4 M5 M6 M7}
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] ni $allowed} {
            lappend high "[$net getName] [lindex $shape 0]"
            break
        }
    }
}
set settings_ok [expr {[lindex [split $signal_layers -] 1] eq "M7" && [lindex [split $clock_layers -] 1] eq "M7"}]
result routing_layers [expr {[llength $high] == 0 && $settings_ok}] \
    "signal $signal_layers, clock $clock_layers, [llength $high] signal nets above M7 [lrange $high 0 4]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures items FAIL"
    exit 1
}
puts "check_floorplan: all items PASS"
exit 0
