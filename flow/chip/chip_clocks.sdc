# ----------------------------------------------------------------------------
# chip_clocks.sdc
# Clock, drive and mode of the chip-level run
# ----------------------------------------------------------------------------

# ::chip_mode (func or shift) and ::chip_period come from the calling script

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $::chip_period [get_ports clk_core]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05
foreach master {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256 vt_sensor} {
    set macro_cells [get_lib_cells -quiet */$master]
    if {[llength $macro_cells]} {
        set_timing_derate -cell_delay -early 0.90 $macro_cells
        set_timing_derate -cell_delay -late  1.10 $macro_cells
    }
}

# The timing model's delay arcs are written without the block's derates, so
# the chip derates them as its own cells. Its setup and hold arcs already
# hold the derated clock inside the block and are left as they are.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$::chip_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
