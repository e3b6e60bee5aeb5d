# ----------------------------------------------------------------------------
# 5_scan_stitch.tcl
# Scan chains stitched by register location
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_timing_libraries
read_db $build_dir/4_global_place.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan registers by location
# ----------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]] && ![is_spare $inst]} {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y [$inst getName]]
    }
}
set total [llength $registers]
if {$total < $scan_chain_count} {
    error "only $total scan registers"
}

# Each chain takes an equal share of the registers sorted from west to east,
# and runs through its strip in columns 10 um wide, north along one and south
# along the next, so consecutive registers stay close.
set band [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set registers [lsort -integer -index 0 $registers]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last  [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set strip [lrange $registers $first $last]
    set ordered {}
    foreach entry $strip {
        lassign $entry x y name
        set column [expr {$x / $band}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend ordered [list $column $key $name]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    lappend chains [lmap entry $ordered {lindex $entry 2}]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# scan_in[i] feeds the first SI, each QN feeds the next SI, and the last QN
# drives scan_out[i] in place of the constant that synthesis left there
set chain_file [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net   [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach name $members {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    if {[string match "*u_reset_sync*" [lindex $members end]]} {
        error "chain $chain ends on a synchronizer stage"
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    set old    [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[llength [$old getITerms]] == 1 && [$iterm isOutputSignal]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }

    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach name $members {
        puts $chain_file "    $name"
    }
}
close $chain_file

set lengths [lmap members $chains {llength $members}]
puts "scan stitch: $total registers in $scan_chain_count chains of\
    [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

check_spare_cells 5_scan_stitch

write_db  $build_dir/5_scan_stitch.odb
write_def $build_dir/5_scan_stitch.def
