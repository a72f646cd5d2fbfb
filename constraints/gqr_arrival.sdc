source /opt/signoff/sdc.tcl

# port budgets against the registers' mean clock arrival
# Each clock's reference is looked up once per reading of a mode's constraints, because every look-up
# times all registers of the clock at every corner.
set ::mean_arrivals {}
proc mean_arrival {clock} {
    if {![dict exists $::mean_arrivals $clock]} {
        dict set ::mean_arrivals $clock [at_mean_arrival $clock]
    }
    return [dict get $::mean_arrivals $clock]
}
