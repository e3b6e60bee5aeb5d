# ----------------------------------------------------------------------------
# 1_floorplan.tcl
# Core outline, macros, rows, blockages, taps and pins
# ----------------------------------------------------------------------------

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_timing_libraries
read_verilog $::env(IXE_NETLIST)
link_design $design_name
read_sdc $::env(IXE_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan \
    -site      $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach {layer x_offset x_pitch y_offset y_pitch} $track_table {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset $m2_track_offsets {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch $row_height
}

puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, ratio %.4f" \
    $core_width $core_height $die_x1 $die_y1 [expr {$core_height / $core_width}]]

# ----------------------------------------------------------------------------
# Macros by master and instance name
# ----------------------------------------------------------------------------

set task_banks    {}
set seq_macros    {}
set payload_even  ""
set payload_odd   ""
set sensor        ""

foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    switch -- $master {
        fakeram_256x128 {
            if {![regexp {^u_task\D*(\d+)} $name -> bank]} {
                error "task macro $name has no bank number"
            }
            lappend task_banks [list $bank $name]
        }
        fakeregfile_128x64 {
            if {![regexp {^u_seq\D*(\d+)} $name -> bank] || ![regexp {(low|high)} $name -> half]} {
                error "sequence macro $name has no bank number or half"
            }
            lappend seq_macros [list $bank [expr {$half eq "low" ? 0 : 1}] $name]
        }
        fakeram7_64x256 {
            if {[string match "u_payload*even*" $name]} {
                set payload_even $name
            } elseif {[string match "u_payload*odd*" $name]} {
                set payload_odd $name
            }
        }
        vt_sensor {
            set sensor $name
        }
    }
}

if {[llength $task_banks] != 8 || [llength $seq_macros] != 8 || $payload_even eq "" \
        || $payload_odd eq "" || $sensor eq ""} {
    error "macro query found [llength $task_banks] task banks, [llength $seq_macros] sequence\
        macros, payload '$payload_even' '$payload_odd', sensor '$sensor'"
}
set task_banks [lsort -integer -index 0 $task_banks]
set seq_macros [lsort -integer -index 0 [lsort -integer -index 1 $seq_macros]]

# SRAM pins sit on M4 at the west edge, or the east edge once mirrored. The
# pin edge is set on the 0.144 um grid common to the M3 and M5 tracks, at
# 0.132 for R0 and 0.036 for MY, which leaves an M3 track just outside the
# edge and the M5 tracks halfway. Where an M3 or M5 track fell just inside
# the edge, the router left M4 spacing faults between the pins and the
# macro's own M4 supply stripes. The bottom edge is a multiple of 0.048 um,
# which puts the pins on M4 tracks.
set pin_grid        0.144
set pin_offset(R0)  0.132
set pin_offset(MY)  0.036

proc pin_grid_up {x orient} {
    global pin_grid pin_offset
    set offset $pin_offset($orient)
    return [expr {$offset + ceil(($x - $offset) / $pin_grid - 1e-6) * $pin_grid}]
}

proc place_sram {name x y orient} {
    set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Each row of facing pairs gives up what snapping to the pin grid may cost:
# up to one grid step at its start and the spacing plus one step between
# pairs. The channel runs from an MY pin edge to an R0 pin edge, so it is
# 0.096 um plus whole grid steps.
proc pair_channel {span macro_width} {
    global macro_spacing pin_grid
    set free [expr {($span - 8 * $macro_width - 3 * ($macro_spacing + $pin_grid) - $pin_grid) / 4.0}]
    return [expr {0.096 + floor(($free - 0.096) / $pin_grid) * $pin_grid}]
}

# Task table: pair p holds banks 2p (MY, pins east) and 2p+1 (R0, pins west)
# facing each other across the channel
set channel     [pair_channel $core_width $task_bank_width]
if {$channel < $task_channel_min} {
    error "task channel $channel um is under $task_channel_min um: the task table needs two rows"
}
set x_min       $core_x0
set task_gaps   {}
foreach entry $task_banks {
    lassign $entry bank name
    if {$bank % 2 == 0} {
        set edge [pin_grid_up [expr {$x_min + $task_bank_width}] MY]
        place_sram $name [expr {$edge - $task_bank_width}] $core_y0 MY
        lappend task_gaps [list $edge [expr {$edge + $channel}]]
        set x_min [expr {$edge + $channel}]
    } else {
        place_sram $name $x_min $core_y0 R0
        set x_min [expr {$x_min + $task_bank_width + $macro_spacing}]
    }
}
if {$x_min - $macro_spacing > $core_x1 + 1e-6} {
    error "task row ends at $x_min um, beyond the core"
}
puts [format "floorplan: task channel %.3f um" $channel]

# Sequence row: bank b is a pair, low half MY and high half R0
set seq_channel [pair_channel [expr {$seq_row_x1 - $seq_row_x0}] $seq_macro_width]
set x_min       [expr {$core_x0 + $seq_row_x0}]
set y           [expr {$core_y0 + $seq_row_y0}]
foreach pair {0 1 2 3} {
    foreach entry $seq_macros {
        lassign $entry bank part name
        if {$bank != $pair} {
            continue
        }
        if {$part == 0} {
            set edge [pin_grid_up [expr {$x_min + $seq_macro_width}] MY]
            place_sram $name [expr {$edge - $seq_macro_width}] $y MY
            set x_min [expr {$edge + $seq_channel}]
        } else {
            place_sram $name $x_min $y R0
            set x_min [expr {$x_min + $seq_macro_width + $macro_spacing}]
        }
    }
}
puts [format "floorplan: sequence channel %.3f um" $seq_channel]

# Payload staging: even beats below, odd above, pins west
set payload_macro  [[$block findInst $payload_even] getMaster]
set payload_width  [expr {[$payload_macro getWidth] / double($dbu)}]
set payload_height [expr {[$payload_macro getHeight] / double($dbu)}]
set x [expr {[pin_grid_up [expr {$core_x1 - $payload_width}] R0] - $pin_grid}]
place_sram $payload_even $x [expr {$core_y0 + $payload_y0}] R0
place_sram $payload_odd $x [expr {$core_y0 + $payload_y0 + $payload_height + $payload_gap}] R0

# Sensor: centred, pins south. Its M3 pins meet the tracks only when its x
# origin is a multiple of 0.108 um, so it is placed exactly on that grid.
set sensor_master [[$block findInst $sensor] getMaster]
set sensor_width  [expr {[$sensor_master getWidth] / double($dbu)}]
set sensor_height [expr {[$sensor_master getHeight] / double($dbu)}]
set x [expr {round(($core_x0 + ($core_width - $sensor_width) / 2.0) / $sensor_x_grid) * $sensor_x_grid}]
set y [expr {round(($core_y0 + ($core_height - $sensor_height) / 2.0) / $row_height) * $row_height}]
place_macro -macro_name $sensor -location [list $x $y] -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-40s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# ----------------------------------------------------------------------------
# Rows and placement blockages
# ----------------------------------------------------------------------------

# Areas without rows: every macro with its halo, the sensor with its keep-out
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getName] eq $sensor} {
        set margin_x [to_dbu $sensor_keepout]
        set margin_y [to_dbu $sensor_keepout]
    } else {
        set margin_x [to_dbu $macro_halo_x]
        set margin_y [to_dbu $macro_halo_y]
    }
    lappend keepouts [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}

# Cut each row around the keep-outs. A piece under the least row width would
# get no tap cell, so it is dropped and blocked.
set site        [[lindex [$block getRows] 0] getSite]
set site_dbu    [$site getWidth]
set core_x0_dbu [to_dbu $core_x0]
set narrow      {}
set row_count   0
foreach row [$block getRows] {
    set box    [$row getBBox]
    set row_y0 [$box yMin]
    set row_y1 [$box yMax]
    set orient [$row getOrient]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$ky1 <= $row_y0 || $ky0 >= $row_y1} {
            continue
        }
        set next {}
        foreach piece $pieces {
            lassign $piece px0 px1
            if {$kx1 <= $px0 || $kx0 >= $px1} {
                lappend next $piece
                continue
            }
            if {$kx0 > $px0} {
                lappend next [list $px0 $kx0]
            }
            if {$kx1 < $px1} {
                lappend next [list $kx1 $px1]
            }
        }
        set pieces $next
    }
    odb::dbRow_destroy $row
    foreach piece $pieces {
        lassign $piece px0 px1
        set sx0 [expr {$core_x0_dbu + int(ceil(($px0 - $core_x0_dbu) / double($site_dbu))) * $site_dbu}]
        set sites [expr {($px1 - $sx0) / $site_dbu}]
        if {$sites * $site_dbu < [to_dbu $min_row_width]} {
            lappend narrow [list $px0 $row_y0 $px1 $row_y1]
            continue
        }
        odb::dbRow_create $block "row_$row_count" $site $sx0 $row_y0 $orient HORIZONTAL \
            $sites $site_dbu
        incr row_count
    }
}

# Join the narrow pieces of adjacent rows into one blockage each
set strips {}
foreach piece [lsort -integer -index 0 [lsort -integer -index 1 $narrow]] {
    lassign $piece x0 y0 x1 y1
    set last [lindex $strips end]
    if {[llength $last] && [lindex $last 0] == $x0 && [lindex $last 2] == $x1 && [lindex $last 3] == $y0} {
        lset strips end 3 $y1
    } else {
        lappend strips $piece
    }
}
foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
puts "floorplan: $row_count rows, [llength $strips] narrow strips blocked"

# Task channels are routing only
foreach gap $task_gaps {
    lassign $gap x0 x1
    odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $core_y0] [to_dbu $x1] \
        [to_dbu [expr {$core_y0 + $task_bank_height}]]
}

# Sensor keep-out: no cells, and no M1 to M5 except M3 and M4 in the strip
# south of the sensor, through which its pins are reached
set sensor_box [[$block findInst $sensor] getBBox]
set sx0 [$sensor_box xMin]
set sy0 [$sensor_box yMin]
set sx1 [$sensor_box xMax]
set sy1 [$sensor_box yMax]
set ko  [to_dbu $sensor_keepout]
odb::dbBlockage_create $block [expr {$sx0 - $ko}] [expr {$sy0 - $ko}] [expr {$sx1 + $ko}] [expr {$sy1 + $ko}]

set tech [ord::get_db_tech]
foreach layer_name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {$sx0 - $ko}] $sy0 $sx0 [expr {$sy1 + $ko}]
    odb::dbObstruction_create $block $layer $sx1 $sy0 [expr {$sx1 + $ko}] [expr {$sy1 + $ko}]
    odb::dbObstruction_create $block $layer $sx0 $sy1 $sx1 [expr {$sy1 + $ko}]
    if {$layer_name ni {M3 M4}} {
        odb::dbObstruction_create $block $layer [expr {$sx0 - $ko}] [expr {$sy0 - $ko}] \
            [expr {$sx1 + $ko}] $sy0
    }
}

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------

tapcell \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -distance       $tap_distance \
    -halo_width_x   0 \
    -halo_width_y   0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports of each interface in bus order, spread evenly over the interface's
# span and dealt out over its layers in turn
set x_scale [expr {$core_width / 164.0}]
set y_scale [expr {$core_height / 262.4}]
set all_ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend all_ports [$term getName]
    }
}
set all_ports [lsort -dictionary $all_ports]
set placed {}

foreach {group edge from to layers} $pin_plan {
    if {$group eq "clock_reset"} {
        set ports {clk_core rst_n}
    } else {
        set ports [lsearch -all -inline -glob $all_ports "${group}*"]
    }
    if {$edge in {west east}} {
        set start [expr {$core_y0 + $from * $y_scale}]
        set end   [expr {$core_y0 + $to * $y_scale}]
    } else {
        set start [expr {$core_x0 + $from * $x_scale}]
        set end   [expr {$core_x0 + $to * $x_scale}]
    }
    set step [expr {($end - $start) / double([llength $ports])}]
    set index 0
    foreach port $ports {
        set layer  [lindex $layers [expr {$index % [llength $layers]}]]
        set width  [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
        set along  [expr {$start + ($index + 0.5) * $step}]
        switch -- $edge {
            west  { set location [list 0 $along];       set size [list $pin_depth $width] }
            east  { set location [list $die_x1 $along]; set size [list $pin_depth $width] }
            north { set location [list $along $die_y1]; set size [list $width $pin_depth] }
            south { set location [list $along 0];       set size [list $width $pin_depth] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        lappend placed $port
        incr index
    }
}

set unplaced {}
foreach port $all_ports {
    if {$port ni $placed} {
        lappend unplaced $port
    }
}
if {[llength $unplaced]} {
    error "ports without a place in the pin plan: $unplaced"
}
puts "floorplan: [llength $placed] pins placed"

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
