# ----------------------------------------------------------------------------
# xcheck.tcl
# Four-state check of the control outputs after reset
# ----------------------------------------------------------------------------

# Usage: FOUR_STATE_SIM=COMMAND tclsh scripts/xcheck.tcl ?DESIGN ...?
# Run from the repository root. DESIGN is rtl or a netlist, by default both
# rtl and the synthesized netlist. COMMAND is the four-state simulator with
# its options, given a file list whose top is xcheck_tb (the make include of
# the tools sets it). IXE_RTL_DIR and IXE_CHECKS may name another RTL folder
# (a patched copy) and another folder for the results.

set checks   [expr {[info exists ::env(IXE_CHECKS)] ? $::env(IXE_CHECKS) : "build/guadiana_ixe/checks"}]
set rtl_dir  [expr {[info exists ::env(IXE_RTL_DIR)] ? $::env(IXE_RTL_DIR) : "rtl"}]
set designs  [expr {[llength $argv] ? $argv : {rtl build/guadiana_ixe/synth/guadiana_ixe.v}}]
set work     [file normalize $checks/xcheck]
set outputs  {rx_tready dma_tvalid dma_tlast dma_desc_valid cmd_ready txf_valid cpl_valid reg_ack pm_overtemp}
set failed   0

if {![info exists ::env(FOUR_STATE_SIM)] || $::env(FOUR_STATE_SIM) eq ""} {
    puts "FAIL xcheck: FOUR_STATE_SIM names no simulator"
    exit 1
}

file delete -force $work
file mkdir $work

set macro_models [list \
    {*}[lsort [glob views/sram/*.v]] \
    views/vt_sensor/vt_sensor_stimulus.sv \
    views/vt_sensor/vt_sensor.v]

foreach design $designs {

    # ------------------------------------------------------------------------
    # Sources
    # ------------------------------------------------------------------------

    # Packages are compiled ahead of the modules that import them
    if {$design eq "rtl"} {
        set name rtl
        set packages [lsort [glob -nocomplain $rtl_dir/*_pkg.sv]]
        set modules  [lsort [glob -nocomplain $rtl_dir/*.sv]]
        set sources  [concat $packages [lmap file $modules { expr {$file in $packages ? [continue] : $file} }]]
        lappend sources {*}[lsort [glob -nocomplain views/cells/*.v]]
    } else {
        set name [file rootname [file tail $design]]
        if {![file readable $design]} {
            puts "FAIL xcheck $name: cannot read $design"
            set failed 1
            continue
        }
        set models $work/$name.cells.v
        if {[catch {exec tclsh scripts/cell_models.tcl $models} message]} {
            puts "FAIL xcheck $name: cell models: $message"
            set failed 1
            continue
        }
        set sources [list $models $design]
    }
    lappend sources {*}$macro_models scripts/xcheck_tb.sv

    set file_list $work/$name.f
    set stream [open $file_list w]
    puts $stream [join [lmap file $sources { file normalize $file }] \n]
    close $stream

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------

    set status [catch {exec {*}$::env(FOUR_STATE_SIM) $file_list 2>@1} output]
    set stream [open $work/$name.log w]
    puts $stream $output
    close $stream

    set values [dict create]
    foreach {line port value} [regexp -all -inline -line {^xcheck (\w+) (\S+)$} $output] {
        dict set values $port $value
    }
    if {$status != 0} {
        puts "FAIL xcheck $name: the simulation failed, see $work/$name.log"
        set failed 1
        continue
    }

    foreach port $outputs {
        if {![dict exists $values $port]} {
            puts "FAIL xcheck $name $port: not reported, see $work/$name.log"
            set failed 1
        } elseif {[regexp {^[01]$} [dict get $values $port]]} {
            puts "PASS xcheck $name $port: [dict get $values $port]"
        } else {
            puts "FAIL xcheck $name $port: [dict get $values $port] after reset"
            set failed 1
        }
    }
}

exit $failed
