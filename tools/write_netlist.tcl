# ----------------------------------------------------------------------------
# write_netlist.tcl
# Netlist of a layout database for equivalence
# ----------------------------------------------------------------------------

read_db $::env(IXE_DB)

# Taps, fill and end caps have no function and are left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(IXE_NETLIST_OUT)
