# ----------------------------------------------------------------------------
# check_targets.tcl
# Vt mix, clock insertion and sensor IR drop
# ----------------------------------------------------------------------------

# Usage: openroad -exit scripts/check_targets.tcl, from the repository root.
# IXE_DEF and IXE_IR_DIR may point at another layout and IR report.

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set def_file [setting IXE_DEF build/guadiana_ixe/layout/final.def]
set ir_dir   [setting IXE_IR_DIR build/signoff/guadiana_ixe/ir]
set record   build/guadiana_ixe/checks/targets.txt
set figures  {}
set failed   0

proc verdict {passed text} {
    if {$passed} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        set ::failed 1
    }
}

if {![file readable $def_file]} {
    verdict 0 "targets: cannot read $def_file"
    exit 1
}

if {![info exists ::env(IXE_BUILD)]} {
    set ::env(IXE_BUILD) build/guadiana_ixe/layout
}
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# The slow corner alone, so that every arrival below is a slow one
foreach vt $cell_vts {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}${vt}_SS_nldm_*] {
            read_liberty $lib
        }
    }
}
foreach lib [concat $macro_libs [list $sensor_lib(ss)]] {
    read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# Taps, fillers and decaps have no signal pin and are not counted
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} continue
    set signals [lmap term [$master getMTerms] {
        expr {[$term getSigType] in {SIGNAL CLOCK} ? 1 : [continue]}
    }]
    if {![llength $signals]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}

set slvt_share [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
dict set figures slvt_share_pct [format %.2f $slvt_share]
verdict [expr {$cells > 0 && $slvt_share <= 35.0}] \
    [format "SLVT share: %.1f%% (%d of %d cells), limit 35%%" $slvt_share $slvt_cells $cells]

# ----------------------------------------------------------------------------
# Clock insertion delay and skew
# ----------------------------------------------------------------------------

# Late arrival of clk_core at every register and macro clock pin, at the
# slow corner, on extracted wires. Clock gates are left out because their
# output is itself a clock.
set ::clock_tree_built 1
if {[catch {
    set ::IXE_MODE func
    read_sdc constraints/guadiana_ixe.sdc
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} message]} {
    verdict 0 "clock clk_core: timing setup failed: $message"
    exit 1
}

set period [get_property [get_clocks clk_core] period]
set arrival [dict create]
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
    if {"clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    set inst [$pin instance]
    set drives_clock 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $out clocks]]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set time [get_property $pin arrival_max_rise]
    dict set arrival [get_full_name $inst] $time
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} {
        verdict 0 "clock clk_core: [get_full_name $inst] is not in the layout"
        exit 1
    }
    if {![$db_inst isBlock]} {
        lappend register_arrivals $time
    }
}

if {![llength $register_arrivals]} {
    verdict 0 "clock clk_core: no register clock pin has an arrival"
    exit 1
}
set times [dict values $arrival]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
dict set figures clock_insertion_min_ps [format %.1f $earliest]
dict set figures clock_insertion_mean_ps [format %.1f $mean]
dict set figures clock_insertion_max_ps [format %.1f $latest]
dict set figures clock_skew_ps [format %.1f [expr {$latest - $earliest}]]
verdict [expr {$latest > 0}] [format "clock clk_core: insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps at %d sinks" \
    $earliest $latest $mean [expr {$latest - $earliest}] [dict size $arrival]]

# ----------------------------------------------------------------------------
# IR drop at the sensor supply pins
# ----------------------------------------------------------------------------

# The sign-off solves the grid at its power corner, the typical 0.70 V. The
# limit is 2% of the 0.63 V slow-corner supply (12.6 mV), the tighter of the
# two readings of the target.
set ir_supply 0.70
set ir_limit [expr {0.02 * 0.63}]

set sensors [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "vt_sensor" ? [string map {\\ {}} [$inst getName]] : [continue]}
}]
if {![llength $sensors]} {
    verdict 0 "IR drop at the sensor: no vt_sensor instance in $def_file"
}

foreach net {VDD VSS} {
    set path $ir_dir/$net.voltage.csv
    if {![file readable $path]} {
        verdict 0 "IR drop at the sensor $net: cannot read $path"
        continue
    }
    set stream [open $path]
    set header [split [string trim [gets $stream]] ,]
    set rows [split [string trim [read $stream]] \n]
    close $stream

    set columns [lmap name {Instance Terminal Voltage} { lsearch -exact $header $name }]
    if {-1 in $columns} {
        verdict 0 "IR drop at the sensor $net: $path has no Instance, Terminal and Voltage columns"
        continue
    }
    lassign $columns instance_column terminal_column voltage_column

    set drop -1.0
    set where ""
    set unread 0
    foreach row $rows {
        set fields [split $row ,]
        set name [string map {\\ {}} [lindex $fields $instance_column]]
        if {$name ni $sensors} continue
        set voltage [lindex $fields $voltage_column]
        if {[llength $fields] != [llength $header] || ![string is double -strict $voltage]} {
            incr unread
            continue
        }
        set value [expr {$net eq "VDD" ? $ir_supply - $voltage : $voltage}]
        if {$value < 0 || $value > $ir_supply} {
            incr unread
            continue
        }
        if {$value > $drop} {
            set drop $value
            set where "$name/[lindex $fields $terminal_column]"
        }
    }

    if {$unread || $drop < 0} {
        verdict 0 "IR drop at the sensor $net: $unread unreadable entries, [expr {$drop < 0 ? "none" : "some"}] usable in $path"
        continue
    }
    dict set figures ir_sensor_[string tolower $net]_mv [format %.2f [expr {1000 * $drop}]]
    verdict [expr {$drop <= $ir_limit}] [format "IR drop at the sensor %s: %.2f mV at %s (%.2f%% of 0.63 V), limit %.1f mV" \
        $net [expr {1000 * $drop}] $where [expr {100 * $drop / 0.63}] [expr {1000 * $ir_limit}]]
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

file mkdir [file dirname $record]
set stream [open $record w]
dict for {name value} $figures {
    puts $stream [format "%-28s %s" $name $value]
}
close $stream

exit $failed
