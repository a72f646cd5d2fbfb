# one hand-off view read back by the router or the timer, with figures for the view check
# Each figure is printed as "figure NAME VALUE" and each pin or obstruction of the abstract on a line of its own.
set view $::env(VIEW)

proc figure {name value} {
    puts "figure $name $value"
}

proc read_libs {} {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
}

proc slacks {} {
    figure setup_slack [format %.2f [worst_slack -max]]
    figure hold_slack [format %.2f [worst_slack -min]]
}

# Drivers without parasitics count only where they drive a load: a full adder's unused carry output has no
# wire and no entry in the SPEF.
proc unannotated {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    puts $annotation
    set loaded 0
    foreach line [split $annotation "\n"] {
        if {![string match " *" $line]} {
            continue
        }
        set pin [get_pins -quiet [string trim $line]]
        if {![llength $pin]} {
            incr loaded
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr loaded
        }
    }
    figure unannotated_loads $loaded
}

# abstract: the macro's size, pins and obstructions as the router reads them
if {$view eq "abstract"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEW_FILE)
    set master [[ord::get_db] findMaster gqr_top]
    if {$master eq "NULL"} {
        error "no macro gqr_top in $::env(VIEW_FILE)"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    figure width [expr {double([$master getWidth]) / $dbu}]
    figure height [expr {double([$master getHeight]) / $dbu}]
    figure class [$master getType]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} {
                    continue
                }
                puts [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getIoType] \
                    [$mterm getSigType] [$layer getName] [expr {double([$box xMin]) / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                    [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            puts "obstruction [$layer getName] [$layer getType]"
        }
    }
    exit
}

# timing model alone
if {$view eq "model"} {
    read_liberty $::env(VIEW_FILE)
    foreach pin [get_lib_pins -of_objects [get_lib_cells */gqr_top]] {
        puts "model_pin [get_name $pin]"
    }
    exit
}

read_libs

# layout: the DEF with the kit's LEF, the parasitics and one mode's constraints
if {$view eq "layout"} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_def $::env(VIEW_FILE)
    figure instances [llength [[ord::get_db_block] getInsts]]
    figure nets [llength [[ord::get_db_block] getNets]]
}

# netlist: read and linked, by the timer or by the router with the kit's LEF
if {$view eq "netlist"} {
    if {[info exists ::env(CELL_LEFS)]} {
        read_lef $::env(TECH_LEF)
        foreach lef $::env(CELL_LEFS) {
            read_lef $lef
        }
    }
    read_verilog $::env(VIEW_FILE)
    link_design gqr_top
    figure instances [llength [get_cells *]]
    figure ports [llength [get_ports *]]
}

if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    unannotated
}
if {[info exists ::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
    figure clocks [llength [all_clocks]]
    slacks
}
