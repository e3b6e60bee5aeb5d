# ----------------------------------------------------------------------------
# 2_scan_swap.tcl
# Swap registers for scan registers of equal drive
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_timing_libraries
read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "port scan_en drives no net"
}

# ----------------------------------------------------------------------------
# Registers left out of the chains
# ----------------------------------------------------------------------------

# Reset synchronizer stages, by name
set excluded [dict create]
foreach inst [$block getInsts] {
    if {[string match "u_reset_sync*stage_*" [$inst getName]]} {
        dict set excluded [$inst getName] 1
    }
}

# Sensor clock divider: the registers of u_sensor_if in the cone that drives
# the sensor clock buffer, found by tracing back through logic and through
# the D input of each register found
set clock_buffer ""
foreach inst [$block getInsts] {
    if {[string match "u_sensor_if*u_clock_buffer*" [$inst getName]]} {
        set clock_buffer $inst
    }
}
if {$clock_buffer eq ""} {
    error "sensor clock buffer not found"
}

set queue   [list $clock_buffer]
set visited [dict create]
while {[llength $queue]} {
    set inst  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set mterm_name [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isSequential] && $mterm_name ne "D"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set source [$driver getInst]
            set name   [$source getName]
            if {[dict exists $visited $name]} {
                continue
            }
            dict set visited $name 1
            if {[[$source getMaster] isSequential]} {
                if {[string match "u_sensor_if*" $name]} {
                    dict set excluded $name 1
                    lappend queue $source
                }
            } elseif {![[$source getMaster] isBlock]} {
                lappend queue $source
            }
        }
    }
}
puts "scan swap: left out [join [lsort [dict keys $excluded]] {, }]"

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same Vt. Both have QN only, so the chains
# invert from one register to the next. The masters differ in pins, which
# swapMaster refuses, so each register is made anew under its own name.
set swapped 0
set other   {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match "ICG*" $master_name]} {
            lappend other "[$inst getName] ($master_name)"
        }
        continue
    }
    if {[dict exists $excluded [$inst getName]]} {
        continue
    }
    set scan_master [$db findMaster "SDFH${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
        error "no scan register for $master_name"
    }
    set name [$inst getName]
    $inst rename "${name}_swapped"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

puts "scan swap: $swapped registers swapped, [dict size $excluded] left out"
if {[llength $other]} {
    puts "scan swap: registers of another kind, not swapped: [join $other {, }]"
}

# ----------------------------------------------------------------------------
# Test enable of the clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the clock gates that it infers low. In
# shift mode every register must take the clock, so those gates get scan_en,
# as the gates of the RTL have it, and the tie cells left without a load go.
set gates 0
set ties  {}
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$driver eq "" || ![string match "TIELO*" [[$driver getMaster] getName]]} {
        error "clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
    }
    $enable disconnect
    $enable connect $scan_enable
    if {[lsearch -exact $ties $net] < 0} {
        lappend ties $net
    }
    incr gates
}
set removed 0
foreach net $ties {
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
            incr removed
        }
        odb::dbNet_destroy $net
    }
}
puts "scan swap: $gates clock gates of synthesis take scan_en, $removed tie cells removed"

write_db  $build_dir/2_scan_swap.odb
write_def $build_dir/2_scan_swap.def
