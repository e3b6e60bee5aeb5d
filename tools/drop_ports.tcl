# ----------------------------------------------------------------------------
# drop_ports.tcl
# Copy of a netlist with output ports made wires
# ----------------------------------------------------------------------------

# Usage: tclsh tools/drop_ports.tcl IN.v OUT.v PORT..
# Equivalence compares the scan outputs nowhere, since the reference has them
# tied low and the layout drives them from the chains.

lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# Port list of the module header
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text $header_end+1 end]
foreach port $ports {
    regsub -all [format {([(,]\s*)%s\s*,\s*} $port] $header {\1} header
    regsub -all [format {,\s*%s\s*\)} $port] $header ")" header
}

# Declarations
foreach port $ports {
    set pattern [format {(\n\s*)output(\s+(?:\[[^]]*\]\s*)?)%s(\s*;)} $port]
    if {![regsub $pattern $body "\\1wire\\2$port\\3" body]} {
        error "no output $port in $source"
    }
}

set file [open $target w]
puts -nonewline $file $header$body
close $file
