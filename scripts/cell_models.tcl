# ----------------------------------------------------------------------------
# cell_models.tcl
# Simulation models of the kit cells, from Liberty
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/cell_models.tcl OUTPUT.v
#
# The platform's own Verilog models are RVT only and rest on sequential UDPs,
# which the simulator does not take. Synthesis reads the function of every
# logic, register and latch cell from the slow-corner Liberty instead. Clock
# gates and physical cells have no function there and are written here.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/cell_models.tcl OUTPUT.v"
    exit 2
}
set output [file normalize [lindex $argv 0]]

if {![info exists ::env(IXE_BUILD)]} {
    set ::env(IXE_BUILD) build/guadiana_ixe/layout
}
source flow/settings.tcl

# ----------------------------------------------------------------------------
# Logic, registers and latches
# ----------------------------------------------------------------------------

set libraries {}
foreach vt $cell_vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            puts stderr "cell_models: expected one $group $vt library in $lib_dir, found [llength $found]"
            exit 1
        }
        lappend libraries [lindex $found 0]
    }
}

set commands [lmap library $libraries { list read_liberty -ignore_miss_func $library }]
lappend commands [list write_verilog -noattr $output.logic]
exec yosys -q -p [join $commands "; "] >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Clock gates and physical cells
# ----------------------------------------------------------------------------

set gates {}
foreach library $libraries {
    set stream [open "|gzip -dcf $library"]
    foreach {match name} [regexp -all -inline {cell \((ICG\w+)\)} [read $stream]] {
        lappend gates $name
    }
    close $stream
}

set physical {}
foreach lef $cell_lefs {
    set stream [open $lef]
    foreach {match name} [regexp -all -inline -line {^MACRO ((?:TAPCELL|FILLER|DECAP)\w*)} [read $stream]] {
        lappend physical $name
    }
    close $stream
}

set out [open $output w]
set in [open $output.logic]
puts $out [read $in]
close $in
file delete $output.logic

# Latch open while CLK is low, so ENA and SE are held through the high phase
foreach name [lsort -unique $gates] {
    puts $out "module $name (input CLK, input ENA, input SE, output GCLK);"
    puts $out "  reg enable_latched;"
    puts $out "  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;"
    puts $out "  assign GCLK = CLK & enable_latched;"
    puts $out "endmodule\n"
}

foreach name [lsort -unique $physical] {
    puts $out "module $name;\nendmodule\n"
}
close $out

puts "cell_models: [llength $libraries] libraries, [llength [lsort -unique $gates]] clock gates,\
      [llength [lsort -unique $physical]] physical cells -> $output"
