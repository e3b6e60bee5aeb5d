# ----------------------------------------------------------------------------
# check_targets.tcl
# Vt mix, clock arrival and skew, sensor IR drop
# ----------------------------------------------------------------------------

# Usage: openroad -exit scripts/check_targets.tcl, from the repository root.
# IXE_DEF, IXE_IR_DIR and IXE_CHECKS may point at another layout, IR report
# and results folder. The clock figures and their groups are written to
# clock_tree.txt beside the record.

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set def_file [setting IXE_DEF build/guadiana_ixe/layout/final.def]
set ir_dir   [setting IXE_IR_DIR build/signoff/guadiana_ixe/ir]
set record   [setting IXE_CHECKS build/guadiana_ixe/checks]/targets.txt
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

# Standard cells first in each corner, since the first library sets the units
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt $cell_vts {
        foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} {
            foreach lib [glob $lib_dir/asap7sc7p5t_${group}${vt}_${tag}_nldm_*] {
                read_liberty -corner $corner $lib
            }
        }
    }
    foreach lib [concat $macro_libs [list views/vt_sensor/vt_sensor_${corner}.lib]] {
        read_liberty -corner $corner $lib
    }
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
# Parasitics
# ----------------------------------------------------------------------------

# The timer sees the extraction only once it is read back as SPEF, so
# extract_parasitics alone leaves every net with its pin loads. The technology
# LEF gives the cut layers no resistance, so they take the values of
# settings.tcl before extraction. Each corner reads the file on its own,
# because a single read_spef reduces the wires for the first corner only and
# the fast corner then reads 5 ps early.
set tech [ord::get_db_tech]
foreach {via resistance} $via_resistance {
    [$tech findLayer $via] setResistance [expr {1000.0 * $resistance}]
}

file mkdir [file dirname $record]
set spef_file [file dirname $record]/targets.spef
if {[catch {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    foreach corner $corners {
        read_spef -corner $corner $spef_file
    }
} message]} {
    verdict 0 "parasitics: extraction failed: $message"
    exit 1
}

# Every net with two or more pins must be routed and carry parasitics. A
# driver may go without them only where its net has no second pin.
set nets 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $annotation -> unannotated listing partial]} {
    verdict 0 "parasitics: cannot read the annotation report"
    exit 1
}
set drivers [split [string trim $listing] \n]
set unread [expr {[llength $drivers] != $unannotated}]
set bare {}
foreach name $drivers {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        set net [expr {[llength $net] ? [sta::sta_to_db_net $net] : "NULL"}]
    } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
        set net [$port getNet]
    } else {
        incr unread
        continue
    }
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend bare [$net getName]
    }
}

dict set figures nets_without_parasitics [llength $bare]
set passed [expr {!$unread && !$partial && ![llength $bare] && ![llength $unrouted]}]
verdict $passed [format "parasitics: %d of %d nets extracted, %d connected nets unrouted%s, %d without parasitics%s, %d partial%s" \
    [expr {$nets - $unannotated}] $nets \
    [llength $unrouted] [expr {[llength $unrouted] ? " ([lindex $unrouted 0] ...)" : ""}] \
    [llength $bare] [expr {[llength $bare] ? " ([lindex $bare 0] ...)" : ""}] \
    $partial [expr {$unread ? ", $unread report lines not understood" : ""}]]
if {!$passed} {
    exit 1
}

# ----------------------------------------------------------------------------
# Clock arrival and skew
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {[catch {
    set ::IXE_MODE func
    read_sdc constraints/guadiana_ixe.sdc
} message]} {
    verdict 0 "clock clk_core: timing setup failed: $message"
    exit 1
}

# Sinks are the register and SRAM clock pins on clk_core. Clock gates are left
# out because their output is itself a clock, and so is the sensor, which is
# on clk_sensor. A clock pin that no clock reaches fails.
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {"clk_core" ni $clocks} continue
    set drives_clock 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $out clocks]]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set kind [expr {[[sta::sta_to_db_inst $inst] isBlock] ? "sram" : "register"}]
    lappend sinks [list $pin $kind]
}

verdict [expr {![llength $unclocked] && [llength $sinks]}] \
    [format "clock clk_core: %d register and SRAM clock pins, %d clock pins reached by no clock%s" \
        [llength $sinks] [llength $unclocked] \
        [expr {[llength $unclocked] ? " ([lindex $unclocked 0] ...)" : ""}]]
if {[llength $unclocked] || ![llength $sinks]} {
    exit 1
}

# Clock gate above each sink: the first cell on the way back to clk_core that
# is neither a buffer nor an inverter
proc clock_gate {pin} {
    global gate_of_net
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[info exists gate_of_net($name)]} {
        return $gate_of_net($name)
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
        set gate ungated
    } else {
        set cell [get_cells -of_objects $driver]
        if {[regexp {^(BUF|INV)x} [get_property $cell ref_name]]} {
            set gate [clock_gate [get_pins -of_objects $cell -filter "direction == input"]]
        } else {
            set gate [get_full_name $cell]
        }
    }
    set gate_of_net($name) $gate
}

# Arrival of the rising edge at each sink in each corner, midway between the
# early and the late derated arrival
set arrival [dict create]
set slow_sinks {}
set missing {}
foreach sink $sinks {
    lassign $sink pin kind
    foreach corner $corners {
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 3 $pin
        set text [sta::redirect_string_end]
        if {![regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            lappend missing "[get_full_name $pin] at [string toupper $corner]"
            continue
        }
        set time [expr {($early + $late) / 2.0}]
        dict lappend arrival $corner,$kind $time
        if {$corner eq "ss"} {
            set group [expr {$kind eq "sram" ? "SRAM clock pins" : [clock_gate $pin]}]
            dict lappend arrival ss,group,$group $time
            lappend slow_sinks [list [get_full_name $pin] $time]
        }
    }
}
if {[llength $missing]} {
    verdict 0 "clock clk_core: no rising arrival at [llength $missing] sinks ([lindex $missing 0] ...)"
    exit 1
}

proc spread {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    list [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]
}

set table_file [file dirname $record]/clock_tree.txt
set table [open $table_file w]
puts $table "# clk_core arrival in ps at register and SRAM clock pins, midway between"
puts $table "# early and late, written by scripts/check_targets.tcl from $def_file"
puts $table ""
puts $table [format "%-6s  %-44s %6s %8s %8s %8s %8s" corner group pins min mean max skew]

# The specification's skew limit of each grade (section 11.4), 5% of the
# functional period: 58.8 ps at 850 MHz and 52.6 ps at 950 MHz
set grade [expr {[info exists ::env(IXE_GRADE)] ? $::env(IXE_GRADE) : ""}]
if {![dict exists {850 58.8 950 52.6} $grade]} {
    error "check_targets: set IXE_GRADE to 850 or 950"
}
set skew_limit [dict get {850 58.8 950 52.6} $grade]
foreach corner $corners {
    set tag [string toupper $corner]
    set rows [list \
        "registers and SRAMs" [concat [dict get $arrival $corner,register] [dict get $arrival $corner,sram]] \
        registers [dict get $arrival $corner,register] \
        "SRAM clock pins" [dict get $arrival $corner,sram]]
    foreach {label times} $rows {
        puts $table [format "%-6s  %-44s %6d %8.1f %8.1f %8.1f %8.1f" $tag $label {*}[spread $times]]
    }
    lassign [spread [lindex $rows 1]] count earliest - latest skew
    set mean [lindex [spread [lindex $rows 3]] 2]
    dict set figures clock_arrival_mean_[string tolower $tag]_ps [format %.1f $mean]
    dict set figures clock_arrival_min_[string tolower $tag]_ps [format %.1f $earliest]
    dict set figures clock_arrival_max_[string tolower $tag]_ps [format %.1f $latest]
    dict set figures clock_skew_[string tolower $tag]_ps [format %.1f $skew]
    verdict [expr {$skew <= $skew_limit}] \
        [format "clock clk_core at %s: mean register arrival %.1f ps, register and SRAM arrival %.1f to %.1f ps, skew %.1f ps at %d pins, limit %.1f ps" \
        $tag $mean $earliest $latest $skew $count $skew_limit]
}

# Groups at the slow corner, latest first
puts $table ""
set groups {}
dict for {key times} $arrival {
    if {![string match ss,group,* $key]} continue
    set label [string range $key 9 end]
    lappend groups [list $label {*}[spread $times]]
}
foreach row [lsort -real -decreasing -index 3 $groups] {
    lassign $row label count earliest mean latest skew
    if {$label eq "ungated"} {
        set label "registers without clock gate"
    } elseif {$label ne "SRAM clock pins"} {
        set label "registers behind $label"
    }
    puts $table [format "%-6s  %-44s %6d %8.1f %8.1f %8.1f %8.1f" SS $label $count $earliest $mean $latest $skew]
}

# Earliest and latest sinks at the slow corner
set ranked [lsort -real -index 1 $slow_sinks]
puts $table ""
foreach sink [concat [lrange $ranked 0 9] [lrange $ranked end-9 end]] {
    puts $table [format "%-6s  %-60s %8.1f" SS {*}$sink]
}
close $table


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

set stream [open $record w]
dict for {name value} $figures {
    puts $stream [format "%-28s %s" $name $value]
}
close $stream

exit $failed
