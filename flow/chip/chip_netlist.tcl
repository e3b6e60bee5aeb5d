# ----------------------------------------------------------------------------
# chip_netlist.tcl
# Chip top netlist from the block's abstract
# ----------------------------------------------------------------------------

source flow/chip/chip_settings.tcl

read_lef $tech_lef
read_lef $block_lef

set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
    error "chip: $block_lef holds no macro $design_name"
}

# ----------------------------------------------------------------------------
# Ports by bus
# ----------------------------------------------------------------------------

set directions [dict create INPUT input OUTPUT output INOUT inout]
set buses [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set direction [dict get $directions [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base [list $index $direction]
    } elseif {[regexp {^\w+$} $name]} {
        dict set buses $name scalar $direction
    } else {
        error "chip: pin name $name is neither a bit nor a bus bit"
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Every chip port carries the block pin of the same name
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
    set bits [dict get $buses $base]
    if {[lindex $bits 0] eq "scalar"} {
        lappend declarations "    [lindex $bits 1] $base;"
    } else {
        set indices [lsort -integer [lmap bit $bits {lindex $bit 0}]]
        set bit_directions [lsort -unique [lmap bit $bits {lindex $bit 1}]]
        set high [lindex $indices end]
        if {[llength $bit_directions] != 1 || $indices ne [lsearch -all [lrepeat [expr {$high + 1}] x] x]} {
            error "chip: bus $base has gaps or mixed directions"
        }
        lappend declarations "    $bit_directions \[$high:0\] $base;"
    }
    lappend connections "        .$base\($base\)"
}

set netlist [open $check_dir/${chip_name}.v w]
puts $netlist "module $chip_name ([join [lsort [dict keys $buses]] {, }]);"
puts $netlist [join $declarations "\n"]
puts $netlist "    $design_name $block_instance ("
puts $netlist [join $connections ",\n"]
puts $netlist "    );"
puts $netlist "endmodule"
close $netlist
puts "chip: [dict size $buses] ports and buses of $design_name"
