# ----------------------------------------------------------------------------
# chip_layout.tcl
# Chip die with the block placed, supplied and routed
# ----------------------------------------------------------------------------

source flow/chip/chip_settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $block_lef
read_liberty $views_dir/${design_name}_ss.lib
read_verilog $check_dir/${chip_name}.v
link_design $chip_name
set_parasitic_values

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc snap_up {value} {
    global chip_grid
    return [expr {ceil($value / $chip_grid - 1e-9) * $chip_grid}]
}

# ----------------------------------------------------------------------------
# Abstract against timing models
# ----------------------------------------------------------------------------

# Every signal pin of the abstract is in each corner's model with its
# direction, and no model has a pin that the abstract lacks
set directions [dict create INPUT input OUTPUT output INOUT inout]
set abstract_pins [dict create]
foreach mterm [[[$block findInst $block_instance] getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set abstract_pins [$mterm getName] [dict get $directions [$mterm getIoType]]
    }
}
foreach corner {ss tt ff} {
    set model_file [open $views_dir/${design_name}_${corner}.lib]
    set model_text [read $model_file]
    close $model_file
    set model_pins [dict create]
    foreach {-> name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;} $model_text] {
        dict set model_pins $name $direction
    }
    set unmatched {}
    dict for {name direction} $abstract_pins {
        if {![dict exists $model_pins $name]} {
            lappend unmatched "$name (not in the model)"
        } elseif {[dict get $model_pins $name] ne $direction} {
            lappend unmatched "$name (direction)"
        }
    }
    dict for {name direction} $model_pins {
        if {![dict exists $abstract_pins $name]} {
            lappend unmatched "$name (not in the abstract)"
        }
    }
    if {[llength $unmatched]} {
        error "chip: unmatched pins of the $corner model: [join [lrange $unmatched 0 19] {, }]"
    }
}
puts "chip: [dict size $abstract_pins] pins of the abstract match the SS, TT and FF models"

# ----------------------------------------------------------------------------
# Die and block
# ----------------------------------------------------------------------------

set instance [$block findInst $block_instance]
set master   [$instance getMaster]
set block_width  [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_x1   [snap_up [expr {$block_width + 2 * $chip_margin}]]
set die_y1   [expr {ceil(($block_height + 2 * $chip_margin) / $row_height) * $row_height}]

initialize_floorplan \
    -site      $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list 0 0 $die_x1 $die_y1]

foreach {layer x_offset x_pitch y_offset y_pitch} $track_table {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset $m2_track_offsets {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch $row_height
}
make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

place_macro -macro_name $block_instance -location [list $chip_margin $chip_margin] -orientation R0 -exact
$instance setPlacementStatus FIRM
set origin_x [to_dbu $chip_margin]
set origin_y [to_dbu $chip_margin]
if {[lindex [$instance getOrigin] 0] != $origin_x || [lindex [$instance getOrigin] 1] != $origin_y} {
    error "chip: $block_instance is not at its given origin"
}

puts [format "chip: die %.3f x %.3f um, block %.3f x %.3f um at (%.3f %.3f)" \
    $die_x1 $die_y1 $block_width $block_height $chip_margin $chip_margin]

# ----------------------------------------------------------------------------
# Pins opposite the block's pins
# ----------------------------------------------------------------------------

# Each chip pin lies on the die edge that faces its block pin, on the same
# layer and track, so that every net is one straight wire.
set signal_pins 0
set side_count [dict create west 0 east 0 north 0 south 0]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend shapes $box
            }
        }
    }
    if {[llength $shapes] == 0} {
        error "chip: block pin $name has no shape"
    }
    set box   [lindex $shapes 0]
    set layer [[$box getTechLayer] getName]
    set x0 [expr {([$box xMin] + $origin_x) / double($dbu)}]
    set y0 [expr {([$box yMin] + $origin_y) / double($dbu)}]
    set x1 [expr {([$box xMax] + $origin_x) / double($dbu)}]
    set y1 [expr {([$box yMax] + $origin_y) / double($dbu)}]
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {[$box xMin] == 0} {
        set side west
        set location [list 0.25 [expr {($y0 + $y1) / 2}]]
        set size [list 0.5 $height]
    } elseif {[$box xMax] == [$master getWidth]} {
        set side east
        set location [list [expr {$die_x1 - 0.25}] [expr {($y0 + $y1) / 2}]]
        set size [list 0.5 $height]
    } elseif {[$box yMin] == 0} {
        set side south
        set location [list [expr {($x0 + $x1) / 2}] 0.25]
        set size [list $width 0.5]
    } elseif {[$box yMax] == [$master getHeight]} {
        set side north
        set location [list [expr {($x0 + $x1) / 2}] [expr {$die_y1 - 0.25}]]
        set size [list $width 0.5]
    } else {
        error "chip: block pin $name does not reach an edge of the block"
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict incr side_count $side
    incr signal_pins
}
puts "chip: $signal_pins pins, [join [lmap {side count} $side_count {format "%s %d" $side $count}] {, }]"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name chip -voltage_domains CORE -pins Pad
add_pdn_stripe -grid chip -layer Pad -width $pad_strap_width -pitch $pad_strap_pitch \
    -offset $pad_strap_offset -spacing [expr {$pad_strap_pitch / 2.0 - $pad_strap_width}]

define_pdn_grid -macro -instances $block_instance -name block -voltage_domains CORE
add_pdn_connect -grid block -layers {M9 Pad}

pdngen

# Every M9 supply pin of the block must hold a V9 cut of its own net
proc cut_boxes {net_name} {
    global block
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "M9"} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}

set unjoined {}
set joined 0
foreach net_name {VDD VSS} {
    set cuts [cut_boxes $net_name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net_name} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} {
                    continue
                }
                set x0 [expr {[$box xMin] + $origin_x}]
                set y0 [expr {[$box yMin] + $origin_y}]
                set x1 [expr {[$box xMax] + $origin_x}]
                set y1 [expr {[$box yMax] + $origin_y}]
                set found 0
                foreach cut $cuts {
                    lassign $cut cx0 cy0 cx1 cy1
                    if {$cx0 >= $x0 && $cx1 <= $x1 && $cy0 >= $y0 && $cy1 <= $y1} {
                        set found 1
                        break
                    }
                }
                if {$found} {
                    incr joined
                } else {
                    lappend unjoined [format "%s (%.3f %.3f)" $net_name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
                }
            }
        }
    }
}
if {[llength $unjoined] || $joined == 0} {
    error "chip: M9 supply pins without a cut of the chip grid: [join $unjoined {, }]"
}
puts "chip: $joined M9 supply pins joined to the chip grid"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $chip_signal_layers
global_route
detailed_route -output_drc $check_dir/chip_route_drc.rpt

# Violations by net. A violation between a block pin and the block's own
# obstruction beside it is the abstract's, and is accepted only where
# flow/chip/pin_access.txt lists that pin with its reason.
set violation_nets {}
if {[file exists $check_dir/chip_route_drc.rpt]} {
    set drc_file [open $check_dir/chip_route_drc.rpt]
    foreach {-> sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} [read $drc_file]] {
        lappend violation_nets $sources
    }
    close $drc_file
}
set listed [dict create]
set list_file [open flow/chip/pin_access.txt]
foreach line [split [read $list_file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    dict set listed [lindex $line 0] [lrange $line 1 end]
}
close $list_file
set unlisted {}
set seen [dict create]
foreach sources $violation_nets {
    if {[regexp "^net:(\\S+) inst:$block_instance\$" $sources -> net_name] && [dict exists $listed $net_name]} {
        dict set seen $net_name 1
        puts "chip: listed pin access violation at $net_name"
    } else {
        lappend unlisted $sources
    }
}
set stale [lmap name [dict keys $listed] {expr {[dict exists $seen $name] ? [continue] : $name}}]

# Every block pin is on a chip net, and every chip net has a wire
set unrouted {}
set routed_sides [dict create west 0 east 0 north 0 south 0]
foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend unrouted [$mterm getName]
    }
}
if {[llength $unrouted]} {
    error "chip: block pins without a routed net: [join [lrange $unrouted 0 19] {, }]"
}

# ----------------------------------------------------------------------------
# Parasitics and database
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $check_dir/${chip_name}.spef
write_def  $check_dir/${chip_name}.def
write_db   $check_dir/${chip_name}.odb

if {[llength $unlisted]} {
    error "chip: [llength $unlisted] routing violations not listed: [join [lrange $unlisted 0 9] {; }]"
}
if {[llength $stale]} {
    error "chip: pins listed in flow/chip/pin_access.txt without a violation: [join $stale {, }]"
}
puts "chip: $signal_pins nets routed, [dict size $seen] listed pin access violations"
