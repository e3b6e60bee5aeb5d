# ----------------------------------------------------------------------------
# views_compare.tcl
# Timing model against flat block at the chip's budgets
# ----------------------------------------------------------------------------

set check_dir  [lindex $argv 0]
set tolerance  1.0
set optimism   0.5
set runs       {func ss func ff shift ss shift ff}

# ----------------------------------------------------------------------------
# Slack files
# ----------------------------------------------------------------------------

# {port {group direction setup hold}} of one run; a line that does not parse
# stops the check
proc read_slack {path} {
    if {![file exists $path]} {
        error "views_compare: $path is missing"
    }
    set file [open $path]
    set ports [dict create]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(input|output|inner)\s+(-?[0-9.]+|none)\s+(-?[0-9.]+|none)$} $line -> group port direction setup hold]} {
            error "views_compare: $path: unparsed line '$line'"
        }
        dict set ports $port [list $group $direction $setup $hold]
    }
    close $file
    if {[dict size $ports] == 0} {
        error "views_compare: $path holds no port"
    }
    return $ports
}

proc worst {values} {
    set numbers [lsearch -all -inline -not -exact $values none]
    if {[llength $numbers] == 0} {
        return none
    }
    return [tcl::mathfunc::min {*}$numbers]
}

# Differences over the tolerance that are explained:
# mode corner group direction check, then the reason
set explained [dict create]
set file [open flow/chip/differences.txt]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    dict set explained [join [lrange $line 0 4]] [lrange $line 5 end]
}
close $file

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set failures {}
set used [dict create]
set port_worst [dict create]
set table [open $check_dir/comparison.txt w]
puts $table [format "%-6s %-6s %-12s %-6s %-6s %9s %9s %9s %9s %9s  %s" \
    mode corner group side check flat model routed difference port_worst port]
foreach {mode corner} $runs {
    set flat   [read_slack $check_dir/slack_flat_${mode}_${corner}.txt]
    set model  [read_slack $check_dir/slack_model_${mode}_${corner}.txt]
    set routed [read_slack $check_dir/slack_routed_${mode}_${corner}.txt]

    # Port by port: a path in one view and none in the other is a lost arc
    dict for {port entry} $flat {
        if {![dict exists $model $port]} {
            lappend failures "$mode $corner: $port is not in the model run"
            continue
        }
        foreach index {2 3} check {setup hold} {
            set flat_value  [lindex $entry $index]
            set model_value [lindex [dict get $model $port] $index]
            if {$port eq "clk_core" && $check eq "hold"} {
                continue
            }
            if {($flat_value eq "none") != ($model_value eq "none")} {
                lappend failures "$mode $corner: $port $check is timed in only one view (flat $flat_value, model $model_value)"
                continue
            }
            if {$flat_value eq "none"} {
                continue
            }

            # The model may be pessimistic by the tolerance, optimistic by less
            set difference [expr {$model_value - $flat_value}]
            set row "$mode $corner [lindex $entry 0] [lindex $entry 1] $check"
            set worst_port [dict get [dict merge [dict create $row {0 {}}] $port_worst] $row]
            if {abs($difference) > abs([lindex $worst_port 0])} {
                dict set port_worst $row [list $difference $port]
            }
            if {abs($difference) > $tolerance || $difference > $optimism} {
                if {[dict exists $explained $row]} {
                    dict set used $row 1
                } else {
                    lappend failures [format "%s %s: %s %s model %s against flat %s ps" \
                        $mode $corner $port $check $model_value $flat_value]
                }
            }
        }
    }

    # Worst by group and side
    set groups {}
    dict for {port entry} $flat {
        lassign $entry group direction
        if {[lsearch -exact $groups [list $group $direction]] < 0} {
            lappend groups [list $group $direction]
        }
    }
    foreach key $groups {
        lassign $key group direction
        foreach index {2 3} check {setup hold} {
            set values {}
            foreach view [list $flat $model $routed] {
                set slacks {}
                dict for {port entry} $view {
                    if {[lindex $entry 0] eq $group && [lindex $entry 1] eq $direction} {
                        lappend slacks [lindex $entry $index]
                    }
                }
                lappend values [worst $slacks]
            }
            lassign $values flat_worst model_worst routed_worst
            set difference none
            if {$flat_worst ne "none" && $model_worst ne "none"} {
                set difference [format %.2f [expr {$model_worst - $flat_worst}]]
            }
            set row "$mode $corner $group $direction $check"
            lassign [expr {[dict exists $port_worst $row] ? [dict get $port_worst $row] : {none -}}] port_difference port
            if {$port_difference ne "none"} {
                set port_difference [format %.2f $port_difference]
            }
            puts $table [format "%-6s %-6s %-12s %-6s %-6s %9s %9s %9s %9s %9s  %s" \
                $mode $corner $group $direction $check $flat_worst $model_worst $routed_worst $difference \
                $port_difference $port]
        }
    }
}
close $table

dict for {row reason} $explained {
    if {![dict exists $used $row]} {
        lappend failures "$row is listed in flow/chip/differences.txt but within the tolerance"
    }
}

set file [open $check_dir/comparison.txt]
puts -nonewline [read $file]
close $file
if {[llength $failures]} {
    puts "views_compare: FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "views_compare: model and flat agree on every port within $tolerance ps, optimistic by at most $optimism ps,\
    or as listed in flow/chip/differences.txt"
