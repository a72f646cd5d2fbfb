# pins by edge, interface and bit
# Each edge entry of the floorplan plan gives a stretch of the edge and the pin groups on it, from its lower
# end (south or west) up. Every pin gets an equal slot of the stretch, in order: control pins first, then
# buses by ascending bit, two interleaved buses bit by bit (specification, section "Floorplan"). A slot per pin
# keeps both the order and the spread, where a group constraint would pack the pins at one spot.
source $::env(GQR_FLOW_DIR)/plan.tcl

proc bit_of {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        return $bit
    }
    return -1
}

# ports of a pattern list, each pattern's ports by ascending bit
proc plan_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lmap port [get_ports -quiet $pattern] {get_name $port}]
        if {[llength $found] == 0} {
            utl::error FLW 941 "pin pattern $pattern finds no port"
        }
        set found [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} $found]
        lappend names {*}$found
    }
    return $names
}

proc group_ports {group} {
    set kind [lindex $group 0]
    if {$kind eq "ports"} {
        return [plan_ports [lindex $group 1]]
    }
    lassign $group kind buses width
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        foreach bus $buses {
            lappend names [get_name [get_ports "$bus\\\[$bit\\\]"]]
        }
    }
    return $names
}

set sides {west left east right north top south bottom}
set placed {}
foreach edge $::plan_edges {
    lassign $edge side from to layer group_names
    set lists {}
    set total 0
    foreach name $group_names {
        set ports [group_ports [dict get $::plan_pin_groups $name]]
        lappend lists $ports
        incr total [llength $ports]
        lappend placed {*}$ports
    }
    set slot [expr {($to - $from) / double($total)}]
    set start [expr {$from + $::plan_offset}]
    foreach name $group_names ports $lists {
        puts [format "pins %-14s %4d on %s from %.2f, %.3f um each" $name [llength $ports] $side $start $slot]
        foreach port $ports {
            set region [format "%s:%.3f-%.3f" [dict get $sides $side] $start [expr {$start + $slot}]]
            set_io_pin_constraint -pin_names [list $port] -region $region
            set start [expr {$start + $slot}]
        }
    }
}

# every signal port has a place in the plan
set missing [lmap port [all_inputs] {expr {[get_name $port] in $placed ? [continue] : [get_name $port]}}]
lappend missing {*}[lmap port [all_outputs] {expr {[get_name $port] in $placed ? [continue] : [get_name $port]}}]
if {[llength $missing]} {
    utl::error FLW 942 "ports without a planned place: [lrange $missing 0 9]"
}
