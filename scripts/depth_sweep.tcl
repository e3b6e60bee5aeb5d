#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# depth_sweep.tcl
# Cells and bench figures at each completion depth
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/depth_sweep.tcl ?DEPTH ...?
# Run from the repository root, by default for depths 4 to 8 and 12. CPUS,
# THREADS and GRADE are taken from the environment as make takes them. Each
# depth builds in build/depth_DEPTH, with a copy of rtl/ whose default depth
# is changed, since the benches may not override parameters.

package require json

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set depths  [expr {$argc > 0 ? $argv : {4 5 6 7 8 12}}]
set cpus    [expr {[info exists ::env(CPUS)] ? $::env(CPUS) : "0-3"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set pin     [list taskset -c $cpus]

set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

set source tb
set models {
    views/sram/fakeram7_64x256.v
    views/sram/fakeram_256x128.v
    views/sram/fakeregfile_128x64.v
    views/vt_sensor/vt_sensor_stimulus.sv
    views/vt_sensor/vt_sensor.v
}
set cells {views/cells/ICGx1_ASAP7_75t_L.v views/cells/BUFx4_ASAP7_75t_L.v}

# Options of the sign-off's own bench build
set verilator_options {
    --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
}

# ----------------------------------------------------------------------------
# Procs
# ----------------------------------------------------------------------------

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc verilate {folder top rtl bench} {
    global pin threads verilator_options models cells source
    set packages [list $rtl/ixe_pkg.sv $rtl/ixe_rx_pkg.sv $rtl/ixe_ctl_pkg.sv]
    set modules {}
    foreach file [lsort [glob $rtl/*.sv]] {
        if {![string match *_pkg.sv $file]} { lappend modules $file }
    }
    file delete -force $folder
    file mkdir $folder

    # The bench package goes ahead of the models, as in the sign-off's build
    if {[catch {exec {*}$pin verilator {*}$verilator_options -j $threads --Mdir $folder/obj --top-module $top -o bench \
                    -Iviews/cells -I$source -I$rtl {*}$packages [lindex $bench 0] {*}$models {*}$modules {*}$cells \
                    {*}[lrange $bench 1 end] >& $folder/build.log}]} {
        error "$top did not build, see $folder/build.log"
    }
    return $folder/obj/bench
}

# Last line of the run, and the text of its log
proc run_bench {binary test log} {
    global pin period
    catch {exec {*}$pin $binary +verilator+seed+1 +test=$test +period_ns=$period >& $log}
    set text [read_file $log]
    set verdict FAIL
    foreach line [split $text \n] {
        if {$line in {"BENCH PASS" "BENCH FAIL"}} { set verdict [lindex $line 1] }
    }
    return [list $verdict $text]
}

proc figure {text name} {
    if {[regexp "FIGURE $name (\\S+)" $text -> value]} { return $value }
    return -
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

set rows {}
foreach depth $depths {
    set work build/depth_$depth
    file mkdir $work

    # Synthesis
    puts "depth $depth: synthesis"
    if {[catch {exec make synth COMPLETION_DEPTH=$depth BUILD=$work/guadiana_ixe CPUS=$cpus THREADS=$threads \
                    >& $work/synth.log}]} {
        error "synthesis at depth $depth failed, see $work/synth.log"
    }
    set results [read_file $work/guadiana_ixe/synth/results.txt]
    regexp -line {^cells (\d+)} $results -> cell_count
    regexp -line {^registers (\d+)} $results -> register_count

    # RTL copy with the new default
    file delete -force $work/rtl
    file copy rtl $work/rtl
    set top [read_file $work/rtl/guadiana_ixe.sv]
    if {[regsub {(parameter int COMPLETION_DEPTH = )\d+} $top "\\1$depth" top] != 1} {
        error "no COMPLETION_DEPTH default in rtl/guadiana_ixe.sv"
    }
    write_file $work/rtl/guadiana_ixe.sv $top

    # Design bench
    puts "depth $depth: design bench"
    set binary [verilate $work/bench guadiana_ixe_tb $work/rtl \
                    [list $source/ixe_tb_pkg.sv $source/guadiana_ixe_tb.sv]]
    lassign [run_bench $binary min_pdu $work/bench/min_pdu.log] min_verdict text
    set interval [figure $text pdu_interval_cycles]
    set stalls -
    regexp {rx_tready low for (\d+) cycles} $text -> stalls
    lassign [run_bench $binary latency $work/bench/latency.log] latency_verdict text
    set latency [list [figure $text completion_latency_cycles] [figure $text completion_latency_sense_cycles] \
                     [figure $text completion_latency_datain_status_cycles]]

    # Control streams of the receive bench
    puts "depth $depth: receive bench"
    set binary [verilate $work/receive ixe_receive_tb $work/rtl \
                    [list $source/ixe_tb_pkg.sv $source/ixe_receive_pkg.sv $source/ixe_receive_tb.sv]]
    lassign [run_bench $binary control_rate $work/receive/control_rate.log] control_verdict text
    set streams {}
    foreach {-> bytes window} [regexp -all -inline {Responses of (\d+) bytes back to back[^\n]*?, \d+ PDUs in (\d+) cycles} $text] {
        lappend streams "$bytes:$window"
    }

    lappend rows [list $depth $cell_count $register_count $interval $stalls $min_verdict [join $latency /] $latency_verdict \
                      [join $streams " "] $control_verdict]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Stalls are cycles of rx_tready low in the minimum-PDU run. Latencies are
# header-only, sense and Data-In with status, and streams bytes:cycles.
set format "%-6s %-8s %-10s %-9s %-7s %-5s %-10s %-5s %-16s %-5s"
set table [list [format $format depth cells registers interval stalls run latency run streams run]]
foreach row $rows {
    lappend table [format $format {*}$row]
}
file mkdir build/depth_sweep
write_file build/depth_sweep/summary.txt "[join $table \n]\n"
puts [join $table \n]
