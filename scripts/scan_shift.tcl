# ----------------------------------------------------------------------------
# scan_shift.tcl
# Shift simulation through every scan chain
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/scan_shift.tcl ?NETLIST? ?CHAIN_LIST?
# Run from the repository root. SHIFT_SIM is the command that builds the
# testbench from a file list into obj/scan_shift_tb in the current folder,
# and SHIFT_SIM_RUN holds the options of that program (the make include of
# the tools sets both). IXE_CHECKS may name another folder for the results.

set netlist    [lindex [concat $argv build/guadiana_ixe/layout/final.v] 0]
set chain_list [lindex [concat [lrange $argv 1 end] build/guadiana_ixe/layout/scan_chains.txt] 0]
set checks     [expr {[info exists ::env(IXE_CHECKS)] ? $::env(IXE_CHECKS) : "build/guadiana_ixe/checks"}]
set work       [file normalize $checks/scan_shift]
set chains     16
set failed     0

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {![info exists ::env(SHIFT_SIM)] || $::env(SHIFT_SIM) eq ""} {
    fail "scan shift: SHIFT_SIM names no simulator"
}
set run_options [expr {[info exists ::env(SHIFT_SIM_RUN)] ? $::env(SHIFT_SIM_RUN) : ""}]

foreach path [list $netlist $chain_list] {
    if {![file readable $path]} { fail "scan shift: cannot read $path" }
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# The layout writes each chain as a line "chain N scan_in[N] scan_out[N] COUNT"
# followed by its registers, one an indented line, in shift order. A line of
# register names alone also counts as the next chain. Blank lines and
# # comments are skipped.
set lengths {}
set declared {}
set stream [open $chain_list]
set number 0
while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> index count]} {
        if {$index != [llength $lengths]} { fail "scan shift: $chain_list line $number: chain $index out of order" }
        lappend lengths 0
        lappend declared $count
    } elseif {[regexp {^\s+\S+$} $line] && [llength $lengths]} {
        lset lengths end [expr {[lindex $lengths end] + 1}]
    } elseif {![catch {llength $line} count] && $count > 0 && [string index $line 0] ne " "} {
        lappend lengths $count
        lappend declared $count
    } else {
        fail "scan shift: $chain_list line $number cannot be read"
    }
}
close $stream

if {$lengths ne $declared} {
    fail "scan shift: $chain_list lists $lengths registers against the counts $declared"
}

if {[llength $lengths] != $chains} {
    puts "FAIL scan chain list: [llength $lengths] chains, $chains expected"
    set failed 1
}

# Every scan register of the netlist must stand in some chain, but for the
# spare registers (spare_*), which are in none
set stream [open $netlist]
set text [read $stream]
close $stream
set scan_registers [regexp -all -line {^\s*SDF\w+_ASAP7_75t_\w+\s} $text]
set spare_registers [regexp -all -line {^\s*SDF\w+_ASAP7_75t_\w+\s+spare_\S+\s} $text]
set scan_registers [expr {$scan_registers - $spare_registers}]
set listed [tcl::mathop::+ {*}$lengths]
if {$scan_registers == $listed && $listed > 0} {
    puts "PASS scan registers: $listed in the chain list, $scan_registers in the netlist and $spare_registers spares"
} else {
    puts "FAIL scan registers: $listed in the chain list, $scan_registers in the netlist and $spare_registers spares"
    set failed 1
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

file delete -force $work
file mkdir $work
if {[catch {exec tclsh scripts/cell_models.tcl $work/cells.v} message]} {
    fail "scan shift: cell models: $message"
}

set sources [list \
    $work/cells.v \
    {*}[lsort [glob views/sram/*.v]] \
    views/vt_sensor/vt_sensor_stimulus.sv \
    views/vt_sensor/vt_sensor.v \
    $netlist \
    scripts/scan_shift_tb.sv]
set stream [open $work/files.txt w]
puts $stream [join [lmap source $sources { file normalize $source }] \n]
close $stream

set here [pwd]
cd $work
set status [catch {exec {*}$::env(SHIFT_SIM) files.txt > build.log 2>@1}]
cd $here
if {$status || ![file executable $work/obj/scan_shift_tb]} {
    fail "scan shift: the simulation does not build, see $work/build.log"
}

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

set plusargs {}
for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
    lappend plusargs +length_$chain=[lindex $lengths $chain]
}
set status [catch {exec $work/obj/scan_shift_tb {*}$run_options {*}$plusargs 2>@1} output]
set stream [open $work/run.log w]
puts $stream $output
close $stream

set reported 0
foreach line [split $output \n] {
    if {[regexp {^(PASS|FAIL) scan chain} $line -> verdict]} {
        puts $line
        incr reported
        if {$verdict eq "FAIL"} { set failed 1 }
    }
}
if {$status != 0 || $reported != [llength $lengths]} {
    puts "FAIL scan shift: the simulation ended early, see $work/run.log"
    set failed 1
}

exit $failed
