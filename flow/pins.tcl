# pins by edge
# Each interface takes the edge nearest the logic behind it. The south edge shares its length with the
# memories that stand on it, so its ports go to the gaps between them, a micron clear of each.
proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_name $port}
}

proc memory_edges {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
            set box [$inst getBBox]
            return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
    }
    utl::error FLW 941 "no memory in $wrapper"
}

proc south_gap {west east} {
    set from [expr {[lindex [memory_edges $west] 1] + 1.0}]
    set to [expr {[lindex [memory_edges $east] 0] - 1.0}]
    format "bottom:%.3f-%.3f" $from $to
}

# ingress, west
set_io_pin_constraint -pin_names [port_names {cmd_* prq_*}] -region left:*

# fill port, north
set_io_pin_constraint -pin_names [port_names {fill_*}] -region top:*

# write master, east
set_io_pin_constraint -pin_names [port_names {axi_*}] -region right:*

# register port, south, beside the queue writer and register file
set_io_pin_constraint -pin_names [port_names {reg_*}] -region [south_gap u_cd_data1 u_stg0]

# clocks, resets and test controls, south, under the clock multiplexers in the CD channel
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_clk* scan_en test_mode}] -region [south_gap u_cd_data0 u_cd_data1]

# scan ports, south, in the channel between the ST and CD memories
set_io_pin_constraint -pin_names [port_names {scan_in* scan_out*}] -region [south_gap u_st_data u_cd_data0]
