# ----------------------------------------------------------------------------
# chip_timing.tcl
# Port and clock slack of the chip on one view
# ----------------------------------------------------------------------------

source flow/chip/chip_settings.tcl

set view   $::env(IXE_CHIP_VIEW)
set corner $::env(IXE_CORNER)
set tag    [string toupper $corner]
set ::chip_mode   $::env(IXE_CHIP_MODE)
set ::chip_period [expr {$::chip_mode eq "shift" ? $shift_period : $func_period}]
set ::port_budgets $port_budgets
set reference_file $check_dir/reference_${::chip_mode}_${corner}.tcl

proc read_cell_libraries {corner} {
    global lib_dir cell_vts
    set tag [string toupper $corner]
    foreach vt $cell_vts {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The model runs once with the chip's extracted wires (routed) and once
# without them (model). The flat block is its own top, with the chip's port
# names, so that it meets the same port constraints as the model without
# wires.
read_cell_libraries $corner
if {$view in {model routed}} {
    read_liberty $views_dir/${design_name}_${corner}.lib
    read_db $check_dir/${chip_name}.odb
    if {$view eq "routed"} {
        read_spef $check_dir/${chip_name}.spef
    }
} else {
    foreach lib $macro_libs {
        read_liberty $lib
    }
    read_liberty views/vt_sensor/vt_sensor_${corner}.lib
    read_verilog $views_dir/${design_name}.v
    link_design $design_name
    read_spef $views_dir/${design_name}_${corner}.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc flow/chip/chip_clocks.sdc

# The flat run finds the register nearest the block's mean clock arrival, as
# the block's own constraints do, and the model run takes its arrivals.
if {$view eq "flat"} {
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    set reference [at_mean_arrival clk_core]
    set reference_pin [lindex $reference [expr {[lsearch -exact $reference -reference_pin] + 1}]]
    if {$reference_pin eq ""} {
        error "chip: no register clock pin found for the budgets"
    }
    with_output_to_variable text [list report_arrival $reference_pin]
    if {![regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late]} {
        error "chip: no clk_core arrival at [get_full_name $reference_pin]"
    }
    set file [open $reference_file w]
    puts $file "set ::chip_clock_early $early"
    puts $file "set ::chip_clock_late  $late"
    puts $file "set ::chip_clock_pin   [list [get_full_name $reference_pin]]"
    close $file
}
if {![file exists $reference_file]} {
    error "chip: $reference_file is missing; the flat run writes it"
}
source $reference_file
read_sdc flow/chip/chip_ports.sdc

# ----------------------------------------------------------------------------
# Slack by port
# ----------------------------------------------------------------------------

proc worst_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return none
    }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

# Ports of the mode's groups, each with its worst setup and hold slack
set results [open $check_dir/slack_${view}_${::chip_mode}_${corner}.txt w]
puts $results "# view $view, mode $::chip_mode, corner $corner, clock $::chip_clock_early:$::chip_clock_late at $::chip_clock_pin"
foreach {group pattern mode} $port_groups {
    if {$mode ne $::chip_mode} {
        continue
    }
    foreach port [get_ports $pattern] {
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        puts $results [format "%-12s %-20s %-6s %10s %10s" $group [get_full_name $port] $direction \
            [worst_slack max $side $port] [worst_slack min $side $port]]
    }
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The model holds the block's inner paths only as its minimum period, so the
# flat run gives the worst path between two of the block's registers.
if {$view ne "flat"} {
    with_output_to_variable text {report_check_types -min_period -verbose}
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> period_slack]} {
        puts $text
        error "chip: no minimum period check on clk_core"
    }
    puts $results [format "%-12s %-20s %-6s %10.2f %10s" clk_core clk_core inner $period_slack none]
} else {
    set inner [lmap delay {max min} {
        worst_slack $delay -from [all_registers -clock_pins] -to [all_registers -data_pins]
    }]
    puts $results [format "%-12s %-20s %-6s %10s %10s" clk_core clk_core inner {*}$inner]
}
close $results
puts "chip: wrote $check_dir/slack_${view}_${::chip_mode}_${corner}.txt"
