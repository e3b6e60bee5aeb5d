# ----------------------------------------------------------------------------
# chip_settings.tcl
# Settings of the chip-level run on the views
# ----------------------------------------------------------------------------

source flow/settings.tcl

set chip_name        chip_top
set block_instance   u_ixe
set check_dir        $::env(IXE_CHECK)
set views_dir        $::env(IXE_VIEWS)
set block_lef        $views_dir/${design_name}.lef

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# The block sits this far inside the die on every side. 34.56 um is a whole
# number of 0.27 um rows and of the 0.192 um common pitch of M4 to M7, so the
# block's pins stay on the chip's tracks.
set chip_margin      34.560
set chip_grid        0.192
set chip_signal_layers M2-M7

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# Pad straps cross the block's M9 supply pins and join them through V9 cuts.
# Width and pitch in um; VDD and VSS alternate at half the pitch.
set pad_strap_width  4.000
set pad_strap_pitch  24.000
set pad_strap_offset 6.000

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Chip-side share of the period by block port, as in the block's
# constraints, counted from the mean clock arrival at the block's registers
#   ports           func    shift
set port_budgets {
    rx_*            530     3000
    dma_*           470     3000
    cmd_*           590     3000
    reg_*           590     3000
    txf_*           530     3000
    cpl_*           640     3000
    pm_overtemp     590     3000
    scan_*          590     3000
}
# Functional period of the grade under check (IXE_GRADE, 850 or 950 MHz)
set func_period      [dict get {850 1176 950 1052} $::env(IXE_GRADE)]
set shift_period     10000

# Port groups of the comparison, and the mode in which each is timed
#   group           ports           mode
set port_groups {
    rx_             rx_*            func
    dma_            dma_*           func
    cmd_            cmd_*           func
    txf_            txf_*           func
    cpl_            cpl_*           func
    reg_            reg_*           func
    pm_overtemp     pm_overtemp     func
    rst_n           rst_n           func
    scan_           scan_*          shift
}
