# ----------------------------------------------------------------------------
# route_held.tcl
# Routing of changed nets with all other wiring held
# ----------------------------------------------------------------------------

# A scratch session read from DEF holds every other net as special wiring
# while the listed nets are routed, and only their wiring is copied back. The
# router would otherwise move routed neighbours, even FIXED or dont_touch ones.

# ----------------------------------------------------------------------------
# Scratch session
# ----------------------------------------------------------------------------

# Listed nets lose their wires, and every other routed net becomes special,
# with its rectangles and vias as special wires. Returns the counts of held,
# cleared and unrouted nets.
proc hold_other_nets {names} {
    set block [ord::get_db_block]
    set listed [dict create]
    foreach name $names {
        dict set listed $name 1
    }
    set held 0
    set cleared 0
    set unrouted 0
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {[dict exists $listed [$net getName]]} {
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
            continue
        }
        if {$wire eq "NULL"} {
            if {[$net getITermCount] + [$net getBTermCount] > 1} {
                incr unrouted
            }
            continue
        }

        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            # A via shape holds only its box, so the origin is found from
            # the via's own box
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via \
                    [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    return [list $held $cleared $unrouted]
}

# Body of the scratch session: the start DEF in, the listed nets routed with
# the others held, PREFIX_scratch.def out
proc route_scratch {start_def nets_file prefix} {
    global tech_lef cell_lefs macro_lefs signal_layers clock_layers thread_count
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $start_def
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_thread_count $thread_count

    set nets_handle [open $nets_file]
    set names [split [string trim [read $nets_handle]] \n]
    close $nets_handle
    lassign [hold_other_nets $names] held cleared unrouted
    puts "route_held: $held nets held, $cleared listed nets cleared, $unrouted other nets unrouted"

    # Other unrouted nets would be routed here but never copied back
    if {$unrouted > 0} {
        error "route_held: $unrouted nets outside the list have no wiring"
    }

    global_route
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -droute_time_limit    2400 \
        -output_drc           ${prefix}_scratch_drc.rpt \
        -verbose 1
    write_def ${prefix}_scratch.def
}

# ----------------------------------------------------------------------------
# Wiring back into the open database
# ----------------------------------------------------------------------------

# NETS entries of a DEF fragment as wires of the open database, with the
# calls that the DEF reader makes. Only plain routed paths, patches and vias
# are taken, and anything else stops the load.
proc load_net_wiring {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set handle [open $path]
    set text [read $handle]
    close $handle

    set encoder [odb::dbWireEncoder]
    set loaded 0
    foreach entry [regexp -all -inline {\n?\s*- [^;]*;} $text] {
        set tokens [regexp -all -inline {\S+} $entry]
        set name [string map {\\ ""} [lindex $tokens 1]]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "route_held: no net $name in the database"
        }
        if {[$net getWire] ne "NULL"} {
            error "route_held: net $name still has wiring"
        }
        set start [lsearch -exact $tokens ROUTED]
        if {$start < 0} {
            continue
        }

        set wire [odb::dbWire_create $net]
        $encoder begin $wire
        set index [expr {$start + 1}]
        set new_path 1
        while {$index < [llength $tokens]} {
            set token [lindex $tokens $index]
            if {$new_path} {
                set layer [$tech findLayer $token]
                if {$layer eq "NULL"} {
                    error "route_held: net $name: no layer $token"
                }
                incr index
                # A net with a non-default rule keeps it on every path but
                # one marked TAPER, which takes the default width
                set rule NULL
                if {[lindex $tokens $index] eq "TAPER"} {
                    incr index
                } elseif {[$net getNonDefaultRule] ne "NULL"} {
                    set rule [[$net getNonDefaultRule] getLayerRule $layer]
                }
                if {$rule ne "NULL"} {
                    $encoder newPath $layer ROUTED $rule
                } else {
                    $encoder newPath $layer ROUTED
                }
                set new_path 0
                continue
            }
            switch -- $token {
                ( {
                    lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 3}]] x y close
                    if {$close ne ")"} {
                        error "route_held: net $name: point with extension or mask at word $index"
                    }
                    if {$x ne "*"} {
                        set last_x $x
                    }
                    if {$y ne "*"} {
                        set last_y $y
                    }
                    $encoder addPoint $last_x $last_y
                    incr index 4
                }
                RECT {
                    lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 6}]] open x1 y1 x2 y2 close
                    $encoder addRect $x1 $y1 $x2 $y2
                    incr index 7
                }
                NEW {
                    set new_path 1
                    incr index
                }
                ; {
                    incr index
                }
                default {
                    set via [$tech findVia $token]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia $token]
                        if {$via eq "NULL"} {
                            error "route_held: net $name: unknown word $token"
                        }
                        $encoder addVia $via
                    }
                    incr index
                }
            }
        }
        $encoder end
        incr loaded
    }
    return $loaded
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Routes the nets of NETS_FILE in the open database and holds every other
# net's wiring. Writes PREFIX_scratch.log, PREFIX_scratch_drc.rpt,
# PREFIX_wiring.def, PREFIX_drc.rpt and PREFIX_antenna.rpt, and returns the
# router's and the antenna check's violation counts.
proc route_changed_nets {nets_file prefix} {
    global thread_count
    set block [ord::get_db_block]
    set nets_handle [open $nets_file]
    set names [split [string trim [read $nets_handle]] \n]
    close $nets_handle

    # Scratch route
    write_def ${prefix}_start.def
    set script [open ${prefix}_scratch.tcl w]
    puts $script "source flow/settings.tcl"
    puts $script "source flow/eco/route_held.tcl"
    puts $script [list route_scratch ${prefix}_start.def $nets_file $prefix]
    close $script
    if {[catch {exec [info nameofexecutable] -no_splash -threads $thread_count -exit ${prefix}_scratch.tcl \
                     > ${prefix}_scratch.log 2>@1} message]} {
        error "route_held: scratch route failed, see ${prefix}_scratch.log: $message"
    }

    # Splice and load
    puts [exec python3 scripts/def_splice.py --base ${prefix}_start.def --routed ${prefix}_scratch.def \
              --nets $nets_file --out ${prefix}_spliced.def --wiring ${prefix}_wiring.def]

    # Without new guides for the listed nets the antenna check skips their
    # wires, so the incremental global route runs before the load
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set loaded [load_net_wiring ${prefix}_wiring.def]
    puts "route_held: wiring of $loaded nets loaded"

    # The database must now write the spliced DEF exactly, which proves that
    # no other net changed
    write_def ${prefix}_check.def
    if {[catch {exec cmp ${prefix}_check.def ${prefix}_spliced.def} message]} {
        error "route_held: database differs from the spliced DEF: $message"
    }
    file delete ${prefix}_start.def ${prefix}_scratch.def ${prefix}_spliced.def ${prefix}_check.def

    # Checks
    set antenna_count [check_antennas -report_file ${prefix}_antenna.rpt]
    set violations 0
    detailed_route -check_only -output_drc ${prefix}_drc.rpt
    if {[file exists ${prefix}_drc.rpt]} {
        set drc_file [open ${prefix}_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
        close $drc_file
    }
    return [list $violations $antenna_count]
}
