# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn script for the flat guadiana_ixe netlist
# ----------------------------------------------------------------------------

set out      $::env(IXE_SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(IXE_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells at SS, then the macros and the sensor, which stay black boxes
# timed by their Liberty
read_liberty {*}$::env(IXE_LIBERTY)

# Barred cells
#   *x1p*, *xp*     the platform's weak and odd sizes
#   DFFHQx4         has no scan twin for the swap after the floorplan
#   SDF*            scan registers come from the swap, not from synthesis
#   ICGx2 and up    clock gates are ICGx1, as ixe_clock_gate places them
#   DFFASRHQN*      asynchronous reset; no scan register has one
#   DFFLQ*          falling edge
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
              DFFASRHQN* DFFLQ*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ----------------------------------------------------------------------------
# Layout estimate
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef \
         $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
         $platform/lef/fakeram_256x128.lef \
         $platform/lef/fakeregfile_128x64.lef \
         $platform/lef/fakeram7_64x256.lef \
         views/vt_sensor/vt_sensor.lef
flow_source $platform/setRC.tcl

# SLVT may make up at most 35% of the cells. There is no direct bound on a Vt
# share, so the leakier twin is priced up until the share stays below it.
set_layout_estimate -figures [list leak_price $::env(IXE_LEAK_PRICE)]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set list [open $::env(IXE_FILE_LIST)]
set sources [split [string trim [read $list]] "\n"]
close $list

read_rtl -top guadiana_ixe -parameter COMPLETION_DEPTH=$::env(IXE_COMPLETION_DEPTH) {*}$sources

# Registers keep their names and polarity, so that equivalence and the
# sign-off RTL check pair them one to one, and constant or equal registers
# stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# rst_n reaches the logic only through the synchronizer
set_reset_inputs rst_n

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(IXE_SDC)

# The layout finds the reset synchronizer and the sensor divider by name and
# leaves them out of the scan chains.
set_dont_touch [get_cells {u_reset_sync.stage_* u_sensor_if.divider*}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Enables of 32 bits and more get a clock gate in place of their multiplexers.
# Free-running registers with an enable took 11.6 of the 14.9 mW of the
# registers in run r11's first layout, where those behind the RTL's clock gates
# took a tenth as much each. Smaller sets would add hundreds of gates for the
# tree to balance, and registers behind the RTL's gates keep theirs.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 32 -not_behind_gates

file mkdir $out
synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out/guadiana_ixe.v
write_register_record $out/registers.tsv

report_results                 > $out/results.txt
report_cell_usage              > $out/cells.txt
report_estimate                > $out/estimate.txt
report_checks -path_count 20   > $out/paths.txt
report_check_types -violators  > $out/design_rules.txt

# Vt share of the standard cells
set counts [dict create LVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    switch -glob -- [get_property $cell ref_name] {
        *_ASAP7_75t_L   { dict incr counts LVT }
        *_ASAP7_75t_SL  { dict incr counts SLVT }
        default         { dict incr counts other }
    }
}
set total [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / max($total, 1)}]

set report [open $out/vt_share.txt w]
puts $report [format "%-12s %8s" cells $total]
dict for {vt count} $counts {
    puts $report [format "%-12s %8d" $vt $count]
}
puts $report [format "%-12s %8.1f" slvt_percent $slvt_share]
close $report

if {$slvt_share > 35.0} {
    flow_warning [format "SLVT share %.1f%% is above 35%%" $slvt_share]
}
