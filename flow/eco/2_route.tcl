# ----------------------------------------------------------------------------
# 2_route.tcl
# Routing of the nets that the patch changed
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/eco/eco_spares.tcl
source flow/eco/route_held.tcl

read_db $build_dir/1_patch.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count

set nets_file [open $build_dir/1_patch_nets.txt]
set changed_nets [split [string trim [read $nets_file]] \n]
close $nets_file

# New cells sit where fill was, under the released wiring of other nets
set blocking {}
if {[file exists $build_dir/eco_cells_added.txt]} {
    set blocking [blocking_nets $build_dir/eco_cells_added.txt $build_dir/2_route]
}
set route_list [lsort -unique [concat $changed_nets $blocking]]
set nets_file [open $build_dir/2_route_nets.txt w]
puts $nets_file [join $route_list \n]
close $nets_file

lassign [route_changed_nets $build_dir/2_route_nets.txt $build_dir/2_route] violations antenna_count
puts "eco: detailed route left $violations violations, $antenna_count antenna violations"

set report [open $build_dir/2_route.rpt w]
puts $report [format "nets of the patch     %9d" [llength $changed_nets]]
puts $report [format "nets over new cells   %9d" [llength $blocking]]
puts $report [format "nets routed           %9d" [llength $route_list]]
puts $report [format "router violations     %9d" $violations]
puts $report [format "antenna violations    %9d" $antenna_count]
close $report

if {$violations > 0 || $antenna_count > 0} {
    error "eco: routing left $violations router and $antenna_count antenna violations"
}

check_eco_spares 2_route $build_dir/eco_spares_used.txt

write_db  $build_dir/2_route.odb
write_def $build_dir/2_route.def
