# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the finished block, one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set corner    $::env(IXE_CORNER)
set views_dir $::env(IXE_VIEWS)
file mkdir $views_dir

# ----------------------------------------------------------------------------
# One corner only
# ----------------------------------------------------------------------------

# With several corners loaded the timing model of the fast corner takes the
# slow clock-to-output, which hides hold at the parent. Each corner is
# therefore written in a session of its own.
set tag [string toupper $corner]
foreach vt $cell_vts {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_liberty views/vt_sensor/vt_sensor_${corner}.lib

read_db $build_dir/final.odb

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# The model would count the driving cell of clk_core into every arc, so the
# parent would read hold about 25 ps better than it is. The view is written
# from a copy of the constraints without set_driving_cell.
set source_file [open $::env(IXE_SDC)]
set lines [split [read $source_file] "\n"]
close $source_file
set undriven_sdc $views_dir/${design_name}_undriven.sdc
set target_file [open $undriven_sdc w]
puts $target_file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $target_file

set ::IXE_MODE         func
set ::clock_tree_built 1
read_sdc $undriven_sdc

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so the three files differ only in
# name. The timer reads the parasitics back from the file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design_name}_${corner}.spef
read_spef  $views_dir/${design_name}_${corner}.spef

write_timing_model -library_name ${design_name}_${corner} $views_dir/${design_name}_${corner}.lib
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------

# These do not depend on the corner and are written in the typical session
if {$corner eq "tt"} {
    write_abstract_lef $views_dir/${design_name}.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/${design_name}.v
    write_sdc $views_dir/${design_name}.sdc
}
