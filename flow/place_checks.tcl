# placement checks
# The flow stops here on an unconstrained endpoint, an illegal memory placement or an unconnected supply,
# and on static drop over the limit at the bump sources.
set block [ord::get_db_block]
set faults {}

# constraints
with_output_to_variable gaps {check_setup -unconstrained_endpoints -no_clock -verbose}
if {[string trim $gaps] ne ""} {
    lappend faults "constraints leave endpoints untimed:\n$gaps"
}

# memories: placed and fixed, on the grid, inside the core, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "memory $name is [$inst getPlacementStatus]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "memory $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "memory $name lies outside the core"
    }
    foreach other $memories {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "memories $name and [$other getName] overlap"
        }
    }
    lappend memories $inst
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend faults "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "$net grid is not connected: $message"
    }
}

# static drop at the bump sources
# M8 and M9 carry no resistance in the platform's settings, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst $memories {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(GQR_MEMORY_POWER_W)
}
set supply $::env(GQR_SUPPLY_V)
set report [open $::env(REPORTS_DIR)/3_place_checks.rpt w]
foreach {net level} [list VDD $supply VSS 0.0] {
    set voltages $::env(REPORTS_DIR)/3_place_ir_$net.csv
    analyze_power_grid -net $net -corner slow -vsrc $::env(GQR_SOURCES_DIR)/$net.vsrc -voltage_file $voltages
    set worst 0.0
    set csv [open $voltages]
    gets $csv
    while {[gets $csv line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($voltage - $level))}]
    }
    close $csv
    set percent [expr {100.0 * $worst / $supply}]
    puts $report [format "ir %s %.2f mV %.2f %%" $net [expr {1000.0 * $worst}] $percent]
    if {$percent > $::env(GQR_IR_LIMIT_PCT)} {
        lappend faults [format "static drop on %s is %.2f%%, over %.2f%%" $net $percent $::env(GQR_IR_LIMIT_PCT)]
    }
}
close $report

if {[llength $faults]} {
    utl::error FLW 931 "placement checks failed:\n[join $faults \n]"
}
utl::info FLW 932 "placement checks passed"
