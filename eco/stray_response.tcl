# Netlist edits of the unexpected fill response change on release 1.0's routed database. Sourced with the
# database loaded; EDITS names the generated file of cone cells (eco/cones.py, then eco/edits.py).
# New cells get a place near what they connect to and are legalized afterwards; no start cell is moved.
set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_new_cells {}
set ::eco_touched_nets {}

proc eco_net_touched {net} {
    if {$net ne "NULL"} {
        lappend ::eco_touched_nets [$net getName]
    }
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst [eco_name $name]]
    if {$inst eq "NULL"} {
        utl::error ECO 1 "no instance $name in the database"
    }
    return $inst
}

proc eco_pin_net {inst_name pin} {
    set net [[[eco_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error ECO 2 "$inst_name/$pin is not connected"
    }
    return $net
}

# An input port is read after its port buffer, where it has one, so that the port's load stays as it is.
proc eco_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error ECO 3 "no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc eco_new_net {name} {
    set name [string map {[ _ ] _} $name]
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        eco_net_touched [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    eco_net_touched $net
}

# Names are kept as the database keeps those of the routed netlist, with the brackets of a register's bus bit
# escaped, so that the new registers read like their neighbours in every netlist written from it.
proc eco_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_make {name master_name} {
    set name [eco_name $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error ECO 4 "no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        utl::error ECO 5 "cannot make $name"
    }
    lappend ::eco_new_cells $inst
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER"} {
            $iterm connect [[ord::get_db_block] findNet VDD]
        } elseif {$type eq "GROUND"} {
            $iterm connect [[ord::get_db_block] findNet VSS]
        }
    }
    return $inst
}

# the combinational cells that feed a pin, back to registers, macros and ports
proc eco_fan_in {iterm} {
    set cone {}
    set stack [list [$iterm getNet]]
    set seen {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            lappend cone $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend stack [$input getNet]
                }
            }
        }
    }
    return [lsort -unique $cone]
}

# a place near the cells already placed that drive the cell's inputs and read its outputs; a wide net counts
# only by its driver, so that a reset or enable tree does not draw the cell to the middle of the die
proc eco_near {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set others {}
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
                lappend others [$other getInst]
            }
        }
        if {[$iterm isOutputSignal] && [llength $others] > 16} {
            continue
        }
        foreach neighbour $others {
            if {[$neighbour getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$neighbour getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc eco_place_near {cells} {
    # cells that see only other new cells take their place from them, so a few passes place the whole cone
    for {set pass 0} {$pass < 8} {incr pass} {
        set left 0
        foreach inst $cells {
            if {[$inst getPlacementStatus] ne "NONE"} {
                continue
            }
            set place [eco_near $inst]
            if {$place eq {}} {
                incr left
                continue
            }
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
        if {$left == 0} {
            break
        }
    }
    if {$left > 0} {
        utl::error ECO 6 "$left new cells have no placed neighbour"
    }

    # then every new cell moves to the mean of its neighbours, new ones included, until the cone is compact
    # between the start cells that it connects
    for {set pass 0} {$pass < 30} {incr pass} {
        set places {}
        foreach inst $cells {
            lappend places [eco_near $inst]
        }
        foreach inst $cells place $places {
            $inst setLocation {*}$place
        }
    }
}

# a new register: the scan flop of the patched netlist's flop, on the clock leaf, scan enable and chain of a
# register of the same unit and clock, stitched in right after it
proc eco_register {name master_name peers} {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        utl::error ECO 7 "$name: no scan twin for $master_name"
    }
    set inst [eco_make $name SDFHx${drive}_ASAP7_75t_$flavour]
    set ::eco_register_peers([$inst getName]) $peers
    return $inst
}

proc eco_stitch {inst} {
    set block [ord::get_db_block]
    set place [eco_near $inst]
    set best {}
    set best_distance {}
    foreach peer_name $::eco_register_peers([$inst getName]) {
        set peer [$block findInst [eco_name $peer_name]]
        if {$peer eq "NULL" || [lsearch -exact $::eco_new_cells $peer] >= 0} {
            continue
        }
        # the next cell of the peer's chain must be a scan flop, so the new one joins within one group
        set next {}
        foreach load [[[$peer findITerm QN] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
                set next $load
            }
        }
        if {$next eq {}} {
            continue
        }
        set box [$peer getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $place 0])
                            + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $place 1])}]
        if {$best eq {} || $distance < $best_distance} {
            set best [list $peer $next]
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        utl::error ECO 8 "[$inst getName]: no register of its unit and clock to join"
    }
    lassign $best peer next
    eco_connect $inst CLK [[$peer findITerm CLK] getNet]
    eco_connect $inst SE [[$peer findITerm SE] getNet]
    eco_connect $inst SI [[$peer findITerm QN] getNet]
    eco_connect [$next getInst] SI [[$inst findITerm QN] getNet]
    utl::info ECO 9 "[$inst getName] joins the chain after [$peer getName] on [[[$peer findITerm CLK] getNet] getName]"
}

# old logic that nothing reads any more
proc eco_sweep {candidates} {
    set names {}
    foreach inst $candidates {
        lappend names [$inst getName]
    }
    set candidates {}
    foreach name [lsort -unique $names] {
        lappend candidates [[ord::get_db_block] findInst $name]
    }
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $candidates {
            set used 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                        set used 1
                    }
                }
            }
            if {$used} {
                lappend kept $inst
                continue
            }
            lappend ::eco_removed [$inst getName]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    eco_net_touched $net
                    $iterm disconnect
                    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
            }
            odb::dbInst_destroy $inst
            incr removed
            set changed 1
        }
        set candidates $kept
    }
    return $removed
}

# The miss path reads the response register as holding a response only while its known flag is set: every
# functional load of the register's output moves behind a gate with the flag. The chain keeps the flop's own
# output, and the new stray event logic reads it as it is, so the loads are taken before the edits.
set slots u_miss_tracker.u_fetch_slots
set held_loads {}
foreach iterm [[eco_pin_net "$slots.response_valid\$_DFF_P_" QN] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend held_loads $iterm
    }
}
if {[llength $held_loads] == 0} {
    utl::error ECO 10 "the response register drives no functional load"
}

# the edits
set ::eco_removed {}
source $::env(EDITS)


# response_held is response_valid and response_known; both flops give their inverse, so one OR gives its inverse
set held [eco_make $slots.eco_response_held OR2x2_ASAP7_75t_R]
eco_connect $held A [eco_pin_net "$slots.response_valid\$_DFF_P_" QN]
eco_connect $held B [eco_pin_net "$slots.response_known\$_DFFE_PP_" QN]
eco_connect $held Y [eco_new_net $slots.eco_response_held_n]
foreach iterm $held_loads {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] [eco_new_net $slots.eco_response_held_n]
}

# The miss path's registers meet setup with the least slack of the block, so a start register of the fetch
# slots that now also feeds new logic drives it through a buffer of its own, and its old loads see one small pin
# more instead of the new wires.
proc eco_tap {unit} {
    set block [ord::get_db_block]
    set new [dict create]
    foreach inst $::eco_new_cells {
        dict set new [$inst getName] 1
    }
    set tapped 0
    foreach inst $::eco_new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set driver {}
            set moved {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                } elseif {[dict exists $new [[$other getInst] getName]] && ![string match *eco_response_held [[$other getInst] getName]]} {
                    lappend moved $other
                }
            }
            if {$driver eq {} || [llength $moved] == 0 || [dict exists $new [$driver getName]]
                || ![string match $unit.* [$driver getName]]} {
                continue
            }
            set buffer [eco_make [$net getName]_eco_tap_buffer BUFx2_ASAP7_75t_R]
            set tap [eco_new_net [$net getName]_eco_tap]
            eco_connect $buffer A $net
            eco_connect $buffer Y $tap
            foreach load $moved {
                eco_connect [$load getInst] [[$load getMTerm] getName] $tap
            }
            set box [$driver getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            incr tapped
        }
    }
    return $tapped
}
utl::info ECO 12 "[eco_tap u_miss_tracker.u_fetch_slots] start registers of the fetch slots feed new logic through a buffer"

# places, chains and the sweep
eco_place_near $::eco_new_cells
foreach inst $::eco_new_cells {
    if {[[$inst getMaster] isSequential]} {
        eco_stitch $inst
    }
}
set swept [eco_sweep $::eco_sweep_candidates]
utl::info ECO 11 "[llength $::eco_new_cells] cells added, $swept of the [llength [lsort -unique $::eco_sweep_candidates]] cells of the old logic removed"
set ::eco_touched_nets [lsort -unique $::eco_touched_nets]
