# scan chains
# Chains are stitched by place after the first global placement: every scan flop in the order of its shift
# group (0 to 3, then reg_clk), by place within the group, cut into chains of equal length. A chain that
# passes to a later group does so through a lockup latch on the launching flop's clock.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set ::band [ord::microns_to_dbu 5.4]
set shift_clocks {0 scan_clk0 1 scan_clk1 2 scan_clk2 3 scan_clk3 reg reg_clk}
set group_order {0 1 2 3 reg}

# the net behind a cell that passes a clock or a value straight on
proc pass_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [[$inst findITerm CLK] getNet]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return NULL
    }
    return [[lindex $inputs 0] getNet]
}

# the shift clock port among a cell's inputs, for a multiplexer that synthesis did not keep by name
proc shift_clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            if {[regexp {^scan_clk([0-3])$} [$bterm getName] -> group]} {
                return $group
            }
        }
    }
    return ""
}

# The shift group of a register: the clock multiplexer that drives it, or the reg_clk port.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "reg_clk"} {
                return reg
            }
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        if {[regexp {^u_clock_mux([0-3])\.} [$source getName] -> group]} {
            return $group
        }
        set net [pass_input $source]
        if {$net eq "NULL"} {
            return [shift_clock_input $source]
        }
    }
    return ""
}

# a register whose data comes straight from an input port or from the other clock domain
# The synchronizer wrappers reset their stages synchronously, so a gate stands between the first stage and the
# other domain; their first stages are known by name.
proc first_stage {inst} {
    if {[regexp {(^|\.)stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} {
        return 1
    }
    set domain [expr {$::group_of($inst) eq "reg"}]
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[info exists ::group_of($source)]} {
            return [expr {($::group_of($source) eq "reg") != $domain}]
        }
        set net [pass_input $source]
    }
    return 0
}

# registers by group
foreach group $group_order {
    set members($group) {}
}
set unknown {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set group [clock_group $inst]
    if {$group eq ""} {
        lappend unknown [$inst getName]
        continue
    }
    set ::group_of($inst) $group
    lappend members($group) $inst
}
if {[llength $unknown]} {
    utl::error FLW 921 "[llength $unknown] scan flops have no group clock: [join [lrange $unknown 0 4] {, }]"
}

# order within a group: rows of bands, alternately west to east and east to west
proc by_place {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $::band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

set order {}
foreach group $group_order {
    lappend order {*}[by_place $members($group)]
}
set total [llength $order]
if {$total < $chain_count} {
    utl::error FLW 922 "only $total scan flops for $chain_count chains"
}

# chain lengths differ by one flop at most
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# A reset synchronizer's first stage may feed nothing but its second stage, so the second stage follows it in
# the chain.
set ::reset_synchronizers {u_core_reset u_reg_reset}
proc reset_first_stage {inst} {
    foreach prefix $::reset_synchronizers {
        if {[string match "${prefix}.stage1*" [string map {\\ ""} [$inst getName]]]} {
            return $prefix
        }
    }
    return ""
}
proc reset_second_stage {prefix order} {
    foreach inst $order {
        if {[string match "${prefix}.stage2*" [string map {\\ ""} [$inst getName]]]} {
            return $inst
        }
    }
    utl::error FLW 925 "no second stage of $prefix among the scan flops"
}
foreach inst $order {
    set prefix [reset_first_stage $inst]
    if {$prefix eq ""} {
        continue
    }
    set second [reset_second_stage $prefix $order]
    set order [lsearch -all -inline -not -exact $order $second]
    set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
}

# No chain may end on a synchronizer's first stage, which would then feed the scan output too: such a
# flop changes places with the nearest earlier flop of its group in the same chain.
set end -1
foreach length $lengths {
    set start [expr {$end + 1}]
    set end [expr {$end + $length}]
    set last [lindex $order $end]
    if {![first_stage $last]} {
        continue
    }
    set swapped 0
    for {set index [expr {$end - 1}]} {$index >= $start} {incr index -1} {
        set other [lindex $order $index]
        if {$::group_of($other) eq $::group_of($last) && ![first_stage $other]} {
            lset order $index $last
            lset order $end $other
            set swapped 1
            break
        }
    }
    if {!$swapped} {
        utl::error FLW 923 "chain ending at [$last getName] can't avoid a synchronizer's first stage"
    }
}

# the chain ends kept each reset synchronizer's stages together
set end -1
set ends {}
foreach length $lengths {
    set end [expr {$end + $length}]
    lappend ends $end
}
foreach inst $order {
    set prefix [reset_first_stage $inst]
    if {$prefix eq ""} {
        continue
    }
    set index [lsearch -exact $order $inst]
    if {$index in $ends || [lindex $order [expr {$index + 1}]] ne [reset_second_stage $prefix $order]} {
        utl::error FLW 926 "[$inst getName] is not followed by its second stage in its chain"
    }
}

# the name as the netlist writes it, without the layout's escapes
proc netlist_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# stitching
set description {}
set end -1
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [expr {$end + 1}]
    set end [expr {$end + [lindex $lengths $chain]}]
    set cells [lrange $order $start $end]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set input [$scan_in getNet]
    set previous ""
    set position 0
    set groups {}
    set latches {}
    set entries {}
    foreach inst $cells {
        set group $::group_of($inst)
        if {$previous ne "" && $group ne $::group_of($previous)} {
            set flavour [lindex [split [[$previous getMaster] getName] _] end]
            set latch_master [$db findMaster DLLx1_ASAP7_75t_$flavour]
            set name "scan_lockup_${chain}_[llength $latches]"
            set latch [odb::dbInst_create $block $latch_master $name]
            set latch_output [odb::dbNet_create $block ${name}_q]
            [$latch findITerm D] connect $input
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_output
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            lappend latches "{\"name\": [json_string $name], \"clock\": [json_string [dict get $shift_clocks $::group_of($previous)]], \"after\": [json_string [netlist_name $previous]]}"
            set input $latch_output
            incr latch_count
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $input
        set input [[$inst findITerm QN] getNet]
        if {$group ni $groups} {
            lappend groups $group
        }
        lappend entries "{\"name\": [json_string [netlist_name $inst]], \"group\": [json_string $group], \"clock\": [json_string [dict get $shift_clocks $group]], \"inverted\": [expr {$position % 2 ? true : false}]}"
        set previous $inst
        incr position
    }

    # the scan output takes the last flop's output in place of its tie cell
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $input
    if {![llength [$tied getBTerms]]} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            set driver [$tied getFirstOutput]
            if {$driver ne "NULL"} {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $tied
        }
    }

    set clocks [lmap group $groups {json_string [dict get $shift_clocks $group]}]
    lappend description [join [list \
        "{\"chain\": $chain" \
        "\"scan_in\": [json_string [$scan_in getName]]" \
        "\"scan_out\": [json_string [$scan_out getName]]" \
        "\"length\": [llength $cells]" \
        "\"groups\": \[[join [lmap group $groups {json_string $group}] {, }]\]" \
        "\"clocks\": \[[join $clocks {, }]\]" \
        "\"lockup_latches\": \[[join $latches {, }]\]" \
        "\"scan_out_inverted\": [expr {[llength $cells] % 2 ? true : false}]" \
        "\"cells\": \[\n    [join $entries ",\n    "]\]}"] ", "]
}

set shares {}
foreach group $group_order {
    lappend shares "[json_string $group]: [llength $members($group)]"
}

global_connect

set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file "{\"flops\": $total, \"group_flops\": {[join $shares {, }]}, \"lockup_latches\": $latch_count,"
puts $file "\"chains\": \[\n  [join $description ",\n  "]\n\]}"
close $file
utl::info FLW 924 "$total scan flops in $chain_count chains of [lindex $lengths end] to [lindex $lengths 0], $latch_count lockup latches"
