# ----------------------------------------------------------------------------
# guadiana_ixe.sdc
# Constraints of guadiana_ixe in every mode
# ----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the ASAP7 libraries

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# IXE_MODE comes as a Tcl or environment variable: func and shift are the
# sign-off modes, and flow is the one the layout stages read.
if {[info exists ::IXE_MODE]} {
    set ixe_mode $::IXE_MODE
} elseif {[info exists ::env(IXE_MODE)]} {
    set ixe_mode $::env(IXE_MODE)
} else {
    error "guadiana_ixe.sdc: set IXE_MODE to func, shift or flow"
}
if {$ixe_mode ni {func shift flow}} {
    error "guadiana_ixe.sdc: unknown IXE_MODE $ixe_mode"
}

# IXE_GRADE is the speed grade, 850 or 950 (MHz). One layout serves both, and
# the layout stages read the faster one.
if {[info exists ::IXE_GRADE]} {
    set ixe_grade $::IXE_GRADE
} elseif {[info exists ::env(IXE_GRADE)]} {
    set ixe_grade $::env(IXE_GRADE)
} else {
    error "guadiana_ixe.sdc: set IXE_GRADE to 850 or 950"
}
if {$ixe_grade ni {850 950}} {
    error "guadiana_ixe.sdc: unknown IXE_GRADE $ixe_grade"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

#   grade   func period
set func_periods {
    850     1176
    950     1052
}

if {$ixe_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period [dict get $func_periods $ixe_grade]
}

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_sensor is clk_core divided by 4 in u_sensor_if. It is created on the
# buffer after the divider register and not on the register itself, because
# the tree builder stops on a generated clock at a register output.
create_generated_clock -name clk_sensor -source [get_ports clk_core] -divide_by 4 \
    [get_pins u_sensor_if.u_clock_buffer.u_buffer/Y]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros and the sensor have a typical view only, so their own delays
# carry 10% each way instead of 5%.
foreach master {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256 vt_sensor} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$master]
}

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# scan_en selects the scan path in every register and opens every clock gate.
# It is held at 0 in func and at 1 in shift. The flow mode leaves it free, so
# that placement and repair see the shift paths and fix their hold.
if {$ixe_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$ixe_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the clock edge before it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

proc constrain_ports {pattern budget outside} {
    set inputs  [get_ports -quiet -filter "direction == input"  $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0       $outputs
    }
}

# Outside shift the scan ports take the host ports' 590 ps, so that the
# layout times and repairs the chain ends.
#   ports           func    shift
set budgets {
    rx_*            530     3000
    dma_*           470     3000
    cmd_*           590     3000
    reg_*           590     3000
    txf_*           530     3000
    cpl_*           640     3000
    pm_overtemp     590     3000
    scan_*          590     3000
}

foreach {pattern func shift} $budgets {
    if {$ixe_mode eq "shift"} {
        constrain_ports $pattern $shift $outside
    } else {
        constrain_ports $pattern $func $outside
    }
}

# In func scan_en is 0, so scan_in reaches only the closed scan input of the
# first register of each chain, and nothing outside the block samples
# scan_out. Both are cut in func and timed in shift.
if {$ixe_mode eq "func"} {
    set_false_path -from [get_ports scan_in*]
    set_false_path -to   [get_ports scan_out*]
}

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only stage_1 of u_reset_sync. Its path is
# bounded to half a functional core period without a hold check, so that the
# wire stays short and stage_1 keeps most of a cycle to resolve.
set_input_delay -clock clk_core 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {[dict get $func_periods $ixe_grade] / 2}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
