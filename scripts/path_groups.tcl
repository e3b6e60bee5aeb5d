# ----------------------------------------------------------------------------
# path_groups.tcl
# Worst setup paths of a layout stage by register group
# ----------------------------------------------------------------------------

source flow/settings.tcl

set stage   $::env(IXE_STAGE)
set out     $::env(IXE_PATHS_OUT)
set count   [expr {[info exists ::env(IXE_PATH_COUNT)] ? $::env(IXE_PATH_COUNT) : 3000}]

read_timing_libraries
read_db $build_dir/$stage.odb

# Behind the tree the clocks are propagated and the budgets count from the
# mean arrival. Routed stages are timed on their own extraction.
if {[regexp {^([789]|1[01])_} $stage]} {
    set ::clock_tree_built 1
}
read_sdc $::env(IXE_SDC)
set_parasitic_values
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
} else {
    estimate_parasitics -placement
}

# Group name of a pin: the register or port with its bit index taken off
proc group_name {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        regsub {\[[0-9]+\]$} $name {} name
        return "port $name"
    }
    regsub {/[^/]+$} $name {} name
    regsub {\$_.*$} $name {} name
    regsub {\\?\[[0-9]+\\?\]$} $name {} name
    return $name
}

set paths [find_timing_paths -path_delay max -corner ss -group_path_count $count -endpoint_path_count 1 -sort_by_slack]

set worst [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set to    [group_name [get_property $path endpoint]]
    set from  [group_name [get_property $path startpoint]]
    set key   "$from -> $to"
    if {![dict exists $worst $key]} {
        dict set worst $key [list $slack 1]
    } else {
        lassign [dict get $worst $key] best number
        dict set worst $key [list $best [incr number]]
    }
}

set file [open $out w]
puts $file [format "%-9s %6s  %s" slack_ps ends "from -> to"]
foreach key [lsort -command {apply {{a b} {
    upvar worst worst
    expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}
}}} [dict keys $worst]] {
    lassign [dict get $worst $key] slack number
    puts $file [format "%9.1f %6d  %s" $slack $number $key]
}
close $file
