# pins by edge
# Each interface takes the edge nearest the logic behind it. The south edge shares its length with the
# memories that stand on it, so its ports go to the gaps between them (core x in um).
set block [ord::get_db_block]
set ::core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]

proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_name $port}
}

proc south_gap {from to} {
    format "bottom:%.3f-%.3f" [expr {$::core_x + $from}] [expr {$::core_x + $to}]
}

# ingress, west
set_io_pin_constraint -pin_names [port_names {cmd_* prq_*}] -region left:*

# fill port, north
set_io_pin_constraint -pin_names [port_names {fill_*}] -region top:*

# write master, east
set_io_pin_constraint -pin_names [port_names {axi_*}] -region right:*

# register port, south, beside the queue writer and register file
set_io_pin_constraint -pin_names [port_names {reg_*}] -region [south_gap 116 139]

# clocks, resets and test controls, south, under the clock multiplexers in the CD channel
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_clk* scan_en test_mode}] -region [south_gap 82 97]

# scan ports, south, in the channel between the ST and CD memories
set_io_pin_constraint -pin_names [port_names {scan_in* scan_out*}] -region [south_gap 50 63]
