# ----------------------------------------------------------------------------
# eco_patch.tcl
# gatesyn script that maps eco/patch.sv onto spare or new cells
# ----------------------------------------------------------------------------
#
# IXE_LIBERTY holds the SS libraries, IXE_SPARE_CELLS the spare cells'
# masters, IXE_PATCH_RTL the patch and IXE_PATCH_NETLIST the netlist to write.

read_liberty {*}$::env(IXE_LIBERTY)

# Only the spare cells' types, each in the one size that the clusters hold,
# or for new cells those of the base synthesis
if {$::env(IXE_SPARE_CELLS) eq ""} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL* *_SL}
} else {
    set_dont_use *
    unset_dont_use $::env(IXE_SPARE_CELLS)
}
set_port_buffer -none

read_rtl -top ixe_eco_patch $::env(IXE_PATCH_RTL)
synthesize

write_netlist $::env(IXE_PATCH_NETLIST)
report_cell_usage
