# ----------------------------------------------------------------------------
# settings.tcl
# Platform, layer and floorplan settings of the layout
# ----------------------------------------------------------------------------

set design_name      guadiana_ixe
set build_dir        $::env(IXE_BUILD)
set thread_count     [expr {[info exists ::env(IXE_THREADS)] ? $::env(IXE_THREADS) : 4}]

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

set flow_home        [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir     $flow_home/platforms/asap7
set lef_dir          $platform_dir/lef
set lib_dir          $platform_dir/lib/NLDM

set tech_lef         $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs        [list \
                         $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                         $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs       [list \
                         $lef_dir/fakeram_256x128.lef \
                         $lef_dir/fakeregfile_128x64.lef \
                         $lef_dir/fakeram7_64x256.lef \
                         views/vt_sensor/vt_sensor.lef]

set cell_vts         {LVT SLVT}
set macro_libs       [list \
                         $lib_dir/fakeram_256x128.lib \
                         $lib_dir/fakeregfile_128x64.lib \
                         $lib_dir/fakeram7_64x256.lib]
set sensor_lib(ss)   views/vt_sensor/vt_sensor_ss.lib
set sensor_lib(ff)   views/vt_sensor/vt_sensor_ff.lib

set site_name        asap7sc7p5t
set site_width       0.054
set row_height       0.270
set tap_master       TAPCELL_ASAP7_75t_L

# Cells that placement and repair may not pick
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Liberty of both corners, standard cells first
proc read_timing_libraries {} {
    global lib_dir cell_vts macro_libs sensor_lib
    define_corners ss ff
    foreach corner {ss ff} {
        set tag [string toupper $corner]
        foreach vt $cell_vts {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        # The SRAM views are typical only, so the same file serves both corners
        foreach lib $macro_libs {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $sensor_lib($corner)
    }
}

# ----------------------------------------------------------------------------
# Layers and parasitics
# ----------------------------------------------------------------------------

set signal_layers    M2-M7
set clock_layers     M4-M7

# Per-unit-length values in kohm/um and fF/um, from the platform's correlation
# of extraction against placement estimates. M1 carries no routed capacitance.
set layer_rc {
    M1   7.04175e-02   1.0e-10
    M2   4.62311e-02   1.84542e-01
    M3   3.63251e-02   1.53955e-01
    M4   2.03083e-02   1.89434e-01
    M5   1.93005e-02   1.71593e-01
    M6   1.18619e-02   1.76146e-01
    M7   1.25311e-02   1.47030e-01
}
set via_resistance {
    V1   1.72e-02
    V2   1.72e-02
    V3   1.72e-02
    V4   1.18e-02
    V5   1.18e-02
    V6   8.20e-03
    V7   8.20e-03
    V8   6.30e-03
}

# The platform gives M8 and M9 no resistance, which stops grid analysis, so
# they take the extraction rules' sheet values.
set supply_layer_rc {
    M8   8.4e-03
    M9   8.9e-03
}

set signal_wire_res  3.23151e-02
set signal_wire_cap  1.73323e-01

proc set_parasitic_values {} {
    global layer_rc via_resistance supply_layer_rc signal_wire_res signal_wire_cap
    foreach {layer res cap} $layer_rc {
        set_layer_rc -layer $layer -resistance $res -capacitance $cap
    }
    foreach {via res} $via_resistance {
        set_layer_rc -via $via -resistance $res
    }
    foreach {layer res} $supply_layer_rc {
        set_layer_rc -layer $layer -resistance $res -capacitance 0
    }
    set_wire_rc -signal -resistance $signal_wire_res -capacitance $signal_wire_cap

    # Clock wires are estimated on M5, where the tree is built, and not at the
    # platform's average of 51 ohm/um, which overstates insertion delay.
    set_wire_rc -clock -layer M5
}

# Routing tracks: layer, x offset, x pitch, y offset, y pitch
set track_table {
    M1   0.009   0.036   0.009   0.036
    M3   0.009   0.036   0.009   0.036
    M4   0.009   0.036   0.012   0.048
    M5   0.012   0.048   0.012   0.048
    M6   0.012   0.048   0.016   0.064
    M7   0.016   0.064   0.016   0.064
    M8   0.116   0.080   0.116   0.080
    M9   0.116   0.080   0.116   0.080
}

# M2 repeats seven tracks in every 0.27 um row: the first and last at a 0.045
# pitch from the rails, the rest at 0.036.
set m2_track_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core width W. Standard cells after placement and repair (scan registers
# included, before the clock tree) plus all macros fill 56% of a core of
# W x 1.6 W. The plan's estimate of 7,400 um2 of cells gave W = 164.05 um.
# At RTL freeze the placed netlist holds 13,189 um2 of cells and taps, so
# with 16,715 um2 of macros:
#   W = sqrt((13189 + 16715) / (0.56 * 1.6)) = 182.69 um
# The width is rounded to whole sites and the height to whole rows.
set cell_area_est    13189.0
set macro_area       16715.2
set target_util      0.56
set aspect_ratio     1.6

set core_width_raw   [expr {sqrt(($cell_area_est + $macro_area) / ($target_util * $aspect_ratio))}]
set core_width       [expr {round($core_width_raw / $site_width) * $site_width}]
set core_height      [expr {round($aspect_ratio * $core_width / $row_height) * $row_height}]

# Die margin around the core, four rows on every side
set core_margin      1.080

# Task table: eight banks of 16.72 um, flush with the south edge and
# spanning the core, so the four channels take what is left, at most
# (W - 133.76) / 4 each and never under 5 um. The floorplan takes off what
# the pin grid of the macros costs (7.30 um for W = 164.05).
set task_bank_width  16.720
set task_bank_height 84.000
set task_channel_min 5.0

# Sequence row: four facing pairs between x 25 and 124, bottom at y 196, for
# W = 164, scaled with the core
set seq_row_x0       [expr {25.0 / 164.0 * $core_width}]
set seq_row_x1       [expr {124.0 / 164.0 * $core_width}]
set seq_row_y0       [expr {196.0 / 262.4 * $core_height}]
set seq_macro_width  8.360

# Payload staging: two macros stacked flush with the east edge from y 106.
# A gap of eight M4 tracks keeps the upper macro's lowest pins clear of the
# lower macro's obstruction.
set payload_y0       [expr {106.0 / 262.4 * $core_height}]
set payload_gap      0.384

# Sensor: centred, with a 3 um keep-out free of cells and of M1 to M5
set sensor_keepout   3.0
set sensor_x_grid    0.108

# Macros placed back to back keep this much apart, since their obstructions
# on M1 to M4 would otherwise stand closer than the layers' spacing
set macro_spacing    0.050

# Rows beside macros: halo for pin access, and the narrowest row that
# still gets a tap cell
set macro_halo_x     1.08
set macro_halo_y     0.54
set min_row_width    14.0

# Tap cells stand in a checkerboard with twice this pitch in each row, so
# no cell lies farther than this from a tap along its wells (rule 30 um).
set tap_distance     25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Interface, edge, span along the edge (core um for the 164 x 262.4 um
# reference core, scaled with the core) and layers
set pin_depth        0.500
set pin_plan {
    rx_          west    105.0   185.0   {M4 M6}
    dma_         east    106.0   200.0   {M6}
    cmd_         north     4.0    36.0   {M5 M7}
    txf_         north    40.0    66.0   {M5 M7}
    clock_reset  north    74.0    90.0   {M5 M7}
    cpl_         north    96.0   128.0   {M5 M7}
    reg_         north   132.0   158.0   {M5 M7}
    pm_          north   159.0   161.0   {M5 M7}
    scan_        south    16.0   148.0   {M5 M7}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Layer, width, pitch, offset and spacing between the two nets (um). M5
# stands at 2.16 um, since the placed design dropped about twice as much with
# M5 at 4.32 um. With M6 and M9 at 10.8 um the drop peaked over the CRC and
# adder logic north of the sensor, in the 0.12 um M5 straps between M6
# straps and in the M6 to M9 stacks, so M5 is 0.216 um wide and M6 and M9
# alternate every 2.7 um. M6 joins M9 through a stack that needs a gap in
# M8, so each M8 strap lies midway between two M6 straps, and at 1 um wide,
# since a 1.6 um strap left the stacks no room. The power grid stage sets
# the M6 and M8 offsets from the sensor position.
set rail_width       0.018
set grid_straps {
    M5   0.216     2.160    1.080    0.864
    M6   0.288     5.400    sensor   2.412
    M8   1.000     5.400    sensor   1.700
    M9   1.600     5.400    1.000    1.100
}

# M5 straps over macros joining their M4 supply stripes. Over the task banks
# they stand wider apart to leave M5 tracks for the channel overflow.
set macro_straps {
    fakeram_256x128      0.120   8.400   1.200
    fakeregfile_128x64   0.120   2.800   1.400
    fakeram7_64x256      0.120   2.800   1.400
}

# Via cut pitch (x y): the V6 cuts of the M6 to M9 stack need 0.34 um, and
# the V8 cuts 0.114 um
set cut_pitch_m6_m9  {0.340 0.114}
set cut_pitch_m8_m9  {0.114 0.114}

# Sensor supply: M4 bars of this width across the keep-out strip, each
# joined to this many M5 straps of its net beyond the keep-out
set sensor_bar_width 0.216
set sensor_straps     2

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set place_density    0.62
set scan_chain_count 16
# Repair margins in ps, the unit of the libraries. With the chains in tree
# order, detailed routing took 3 to 6 ps from the fast-corner hold slack that
# repair left at global route, so repair on routed wires keeps 8. A margin of
# 15 there cost 3,900 hold buffers on shift paths whose registers share a
# leaf net. Before the tree a larger margin cost 80 ps of setup.
# Hold repair as OpenROAD runs it. A tool's own variant replaces it from the
# file that IXE_PNR_HOOKS names.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin
}
if {[info exists ::env(IXE_PNR_HOOKS)] && $::env(IXE_PNR_HOOKS) ne ""} {
    source $::env(IXE_PNR_HOOKS)
}

set setup_margin     0
set hold_margin      5
set route_hold_margin 8

# Constraints of both sign-off modes, so that every repair times func and
# shift at SS and FF: func takes the corners' scenes, shift gets two of its
# own on the same libraries.
proc read_mode_constraints {} {
    foreach mode {func shift} {
        set ::IXE_MODE $mode
        read_sdc -mode $mode $::env(IXE_SDC)
    }
    foreach corner {ss ff} {
        set tag [string toupper $corner]
        set libraries {}
        foreach library [get_libs *] {
            set name [get_name $library]
            if {[string match *_${tag}_* $name] || $name eq "vt_sensor_$corner" || [string match fake* $name]} {
                lappend libraries $name
            }
        }
        define_scene shift_$corner -mode shift -liberty [lsort -unique $libraries]
    }
    set_mode func
}

# Worst slack of every mode and corner, one line each
proc report_mode_slacks {file} {
    foreach {mode scene} {func ss func ff shift shift_ss shift shift_ff} {
        puts $file [format "%-6s %-9s setup %9.1f ps  hold %9.1f ps" $mode $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

# Repair prices area low: the outline is fixed by the 850 MHz grade, and
# r13's first placement left 17,249 um2 free (135% of the cells) while
# setup repair stopped 26 ps short, where one percent of the period was
# worth 2.8% of area to it.
set area_per_period  15

# Setup repair on global routes aims this far above the clock of the 950 MHz
# grade, whose limit is 0 ps; the 850 MHz grade then has 124 ps more on every
# path. Routing took 8 ps in r09 and r11, and r11's margin of 55 ps for the
# 850 MHz goal of +50 ps would buy area and leakage that no limit asks for.
set route_setup_margin 25

# The ECO on the routed database repairs what falls short of these, read on
# extracted wires, which read setup about 5 ps worse than the sign-off's.
# Hold into the SRAMs reads worse at sign-off than here (r07: +0.07 ps
# against +2.1 ps; r11's first layout: +4.7 ps against +5.5 ps, into a
# staging macro; r14's first layout: +4.7 ps against +7.2 ps, into a task
# bank's wd_in), so the ECO keeps 9 ps for the 5 ps goal at FF.
set eco_setup_margin 10
set eco_hold_margin  9

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One cluster per grid point at this pitch over the core, moved to the
# nearest rows outside the macro halos and the sensor keep-out. A point with
# no row within half a pitch lies over macros and gets no cluster. ASAP7 has
# no MUX2, so an AO22 with one of the inverters stands in for it.
set spare_pitch      40.0
# Free row space farther than this from every cluster (in x plus y) gets a
# cluster of its own, so that every placed cell lies within about 40 um
set spare_reach      38.0
set spare_cluster {
    INVx2_ASAP7_75t_L     inv     4
    BUFx2_ASAP7_75t_L     buf     3
    NAND2x1_ASAP7_75t_L   nand2   4
    NOR2x1_ASAP7_75t_L    nor2    4
    AOI21x1_ASAP7_75t_L   aoi21   1
    OAI21x1_ASAP7_75t_L   oai21   1
    AOI22x1_ASAP7_75t_L   aoi22   1
    OAI22x1_ASAP7_75t_L   oai22   1
    XOR2x1_ASAP7_75t_L    xor2    1
    XNOR2x1_ASAP7_75t_L   xnor2   1
    AO22x1_ASAP7_75t_L    ao22    2
    SDFHx1_ASAP7_75t_L    dff     4
    ICGx1_ASAP7_75t_L     icg     1
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_ties       2

# Spare cells as the insertion stage left them: name, cell, place and the net
# of every pin but a register clock. Each later stage writes the same list and
# fails if it differs from the insertion's.
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# Distance from every placed standard cell to the nearest spare cluster,
# written as STAGE_spare_reach.rpt. It is taken on legal placements, since
# global placement leaves cells in blocked strips beside the macros (69 cells
# 40 to 59 um away at r13's global placement, none once legal).
proc report_spare_reach {stage} {
    global build_dir
    set block    [ord::get_db_block]
    set dbu      [$block getDbUnitsPerMicron]
    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {[is_spare $inst] && [regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
            lassign [$inst getLocation] x y
            dict lappend clusters $cluster [list $x $y]
        }
    }
    set centres [lmap {cluster places} $clusters {
        list [expr {([tcl::mathfunc::min {*}[lmap place $places {lindex $place 0}]] + \
                     [tcl::mathfunc::max {*}[lmap place $places {lindex $place 0}]]) / 2}] \
             [expr {([tcl::mathfunc::min {*}[lmap place $places {lindex $place 1}]] + \
                     [tcl::mathfunc::max {*}[lmap place $places {lindex $place 1}]]) / 2}]
    }]
    set farthest 0
    set beyond   0
    set cells    0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_spare $inst] || [$master getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        set nearest ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set farthest [expr {max($farthest, $nearest)}]
        incr beyond [expr {$nearest > 40 * $dbu}]
        incr cells
    }
    set report [open $build_dir/${stage}_spare_reach.rpt w]
    puts $report [format "%d standard cells, %d clusters" $cells [llength $centres]]
    puts $report [format "farthest from a cluster      %8.1f um" [expr {$farthest / double($dbu)}]]
    puts $report [format "cells beyond 40 um           %8d" $beyond]
    close $report
}

proc check_spare_cells {stage} {
    global build_dir
    set block [ord::get_db_block]
    set lines {}
    set counts [dict create]
    set clocked 0
    set open_outputs 0
    set outputs 0
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} {
            continue
        }
        set master [[$inst getMaster] getName]
        dict incr counts $master
        lassign [$inst getLocation] x y
        set line [list [$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]]
        foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
                           [$inst getITerms]] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$pin eq "CLK" && [string match SDF* $master]} {
                incr clocked [expr {$net ne "NULL"}]
                continue
            }
            if {[$iterm isOutputSignal] && ![string match TIE* $master]} {
                incr outputs
                incr open_outputs [expr {$net eq "NULL"}]
            }
            lappend line $pin=[expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        lappend lines $line
    }
    set lines [lsort $lines]
    set list_file [open $build_dir/${stage}_spares.txt w]
    puts $list_file [join $lines \n]
    close $list_file

    set report [open $build_dir/${stage}_spares.rpt w]
    puts $report [format "%-26s %6s" cell count]
    set total 0
    dict for {master count} $counts {
        puts $report [format "%-26s %6d" $master $count]
        incr total $count
    }
    puts $report [format "%-26s %6d" total $total]
    puts $report [format "%-26s %6d" "registers clocked" $clocked]
    puts $report [format "%-26s %6d of %d" "outputs left open" $open_outputs $outputs]
    if {$stage ne "3_spare_cells"} {
        set first [open $build_dir/3_spare_cells_spares.txt]
        set inserted [split [string trim [read $first]] \n]
        close $first
        if {$inserted ne $lines} {
            set index 0
            while {[lindex $inserted $index] eq [lindex $lines $index]} {
                incr index
            }
            close $report
            error "spare cells changed in $stage: [lindex $inserted $index] is now [lindex $lines $index]"
        }
        puts $report "cells, places and tie nets as inserted: yes"
    }
    close $report
    if {$total == 0} {
        error "no spare cells in $stage"
    }
}
