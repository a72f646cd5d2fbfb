# scan ports
# Stitching decides the register at each end of a chain, so each scan port is timed against that
# register's clock (the first of scan_port_clocks that reaches it) at 40% of the clock's period.
# A port that reaches no register yet takes the first clock of the list.
proc scan_port_clock {pins} {
    set found {}
    foreach pin $pins {
        foreach clock [get_property $pin clocks] {
            lappend found [get_name $clock]
        }
    }
    foreach name $::scan_port_clocks {
        if {$name in $found} {
            return $name
        }
    }
    return [lindex $::scan_port_clocks 0]
}

proc register_clock_pins {pins} {
    set cells [get_cells -quiet -of_objects $pins]
    if {![llength $cells]} {
        return {}
    }
    return [get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"]
}

foreach port [get_ports {scan_in[*]}] {
    set pins [register_clock_pins [get_fanout -from $port -endpoints_only]]
    set clock [scan_port_clock $pins]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}[mean_arrival $clock] -max $budget $port
    set_input_delay {*}[mean_arrival $clock] -min 0 $port
}
foreach port [get_ports {scan_out[*]}] {
    set pins [register_clock_pins [get_fanin -to $port -startpoints_only]]
    set clock [scan_port_clock $pins]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_output_delay {*}[mean_arrival $clock] -max $budget $port
    set_output_delay {*}[mean_arrival $clock] -min 0 $port
}
