set out_dir $::env(FIGURES_DIR)
file mkdir $out_dir

proc is_buffer {master} {
    regexp {^(BUF|INV|HB|CKINV)} $master
}

proc write_layout {block out_dir} {
    set dbu [$block getDefUnits]

    # outline
    set table [open $out_dir/outline.tsv w]
    foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
        puts $table [format "%s\t%.4f\t%.4f\t%.4f\t%.4f" $name [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    close $table

    # instances
    set table [open $out_dir/instances.tsv w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        puts $table [format "%s\t%s\t%s\t%.4f\t%.4f" [$inst getName] [$master getName] [$master getType] \
            [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    }
    close $table
}

# Follows a net through buffers and inverters to the cell inputs and output ports that it reaches.
proc endpoints {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found "port:[$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
                continue
            }
            lappend found "$master:[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc write_hold_buffers {block out_dir pattern} {
    set table [open $out_dir/hold_buffers.tsv w]
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set master [$inst getMaster]
        set reached {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                set reached [endpoints [$iterm getNet]]
            }
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDefUnits] ** 2}]
        puts $table [format "%s\t%s\t%.5f\t%s" [$inst getName] [$master getName] $area [join $reached " "]]
    }
    close $table
}

# The group of a register clock pin: the clock multiplexer or the port that its tree starts from,
# walked back through buffers, inverters and clock gates.
proc clock_source {net} {
    global source_of
    set path {}
    while {1} {
        set name [$net getName]
        if {[info exists source_of($name)]} {
            set found $source_of($name)
            break
        }
        lappend path $name
        set bterms [$net getBTerms]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            set found [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "undriven"}]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^u_clock_mux([0-3])\.} [$inst getName] -> group]} {
            set found "group$group"
            break
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[is_buffer $master] || ([string match {ICG*} $master] && $pin eq "CLK")} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            set found "cell:$master"
            break
        }
        set net $next
    }
    foreach name $path {
        set source_of($name) $found
    }
    return $found
}

proc write_clock_pins {out_dir mode corner} {
    set table [open $out_dir/clock_pins_${mode}_$corner.tsv w]
    foreach pin [all_registers -clock_pins] {
        set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
        if {![llength $clocks]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
        set source [clock_source [$iterm getNet]]
        set port_arrival {}
        foreach clock $clocks {
            set port [get_property [get_clocks $clock] sources]
            lappend port_arrival [get_property $port arrival_max_rise]
        }
        puts $table [format "%s\t%s\t%s\t%s\t%s\t%s\t%s" [get_full_name $pin] $kind $source [join $clocks ,] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [join $port_arrival ,]]
    }
    close $table
}

set part $::env(TARGET_PART)

# A bad copy for the self-test: the die stretched, every other RVT cell swapped for its SLVT twin, every
# fourth logic cell renamed as a hold buffer, and one scan flop clocked from the clk port past its group.
if {$part eq "bad_copy"} {
    read_db $::env(ODB_FILE)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set stretched [odb::Rect]
    $stretched init [$die xMin] [$die yMin] [expr {[$die xMin] + 3 * [$die dy] / 2}] [$die yMax]
    $block setDieArea $stretched
    set swap 0
    set logic 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(.*_75t_)R$} $master -> stem] && [incr swap] % 2} {
            set twin [[ord::get_db] findMaster ${stem}SL]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
            }
        }
        if {[[$inst getMaster] getType] eq "CORE" && ![regexp {^(SDF|DLL|TAP|TIE|FILL|DECAP)} $master] &&
            ![string match {u_clock_mux*} [$inst getName]] && [incr logic] % 4 == 0} {
            $inst rename hold_copy_$logic
        }
    }
    foreach inst [$block getInsts] {
        if {[string match {SDFH*} [[$inst getMaster] getName]]} {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect [[$block findBTerm clk] getNet]
            break
        }
    }
    write_db $::env(BAD_ODB_FILE)
    exit 0
}

if {$part eq "layout"} {
    read_db $::env(ODB_FILE)
    set block [ord::get_db_block]
    write_layout $block $out_dir
    write_hold_buffers $block $out_dir $::env(HOLD_BUFFER_PATTERN)
    exit 0
}

# clock latency of one mode at one corner, with propagated clocks and nominal delays
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
read_sdc $::env(MODE_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}
write_clock_pins $out_dir $::env(MODE) $::env(CORNER)

# drivers without parasitics, and whether each drives a net of the clock trees
set table [open $out_dir/unannotated_$::env(MODE)_$::env(CORNER).tsv w]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set on_clock 0
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set on_clock [info exists source_of([[$iterm getNet] getName])]
        }
    }
    puts $table "$name\t$on_clock"
}
close $table
