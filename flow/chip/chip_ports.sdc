# ----------------------------------------------------------------------------
# chip_ports.sdc
# Chip-side port delays left by the block's budgets
# ----------------------------------------------------------------------------

# The chip's registers are clocked at the block's mean register arrival,
# early and late (::chip_clock_early, ::chip_clock_late), and take their
# budget of the period from there. An input therefore arrives at most the
# budget after the late arrival, and an output is captured no later than the
# early arrival less the budget.
proc chip_port_delays {pattern budget} {
    set early $::chip_clock_early
    set late  $::chip_clock_late
    set inputs  [get_ports -quiet -filter "direction == input"  $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay -clock clk_core -max [expr {$late + $budget}] $inputs
        set_input_delay -clock clk_core -min $early $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -clock clk_core -max [expr {$budget - $early}] $outputs
        set_output_delay -clock clk_core -min [expr {-$late}] $outputs
    }
}

foreach {pattern func shift} $::port_budgets {
    chip_port_delays $pattern [expr {$::chip_mode eq "shift" ? $shift : $func}]
}

if {$::chip_mode eq "func"} {
    set_false_path -from [get_ports scan_in*]
    set_false_path -to   [get_ports scan_out*]
}

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# Half the functional period of the grade, in both modes. The models fold the
# block's clock insertion into the reset arc, so the bound counts clock
# latency here, where the block's own constraints ignore it.
set_input_delay -clock clk_core 0 [get_ports rst_n]
set_max_delay [expr {$::func_period / 2}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
