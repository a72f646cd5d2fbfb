# clock tree preparation
# Clock wires are estimated as M5, where the tree's trunks run, not at the platform's average layer.
set_wire_rc -clock -layer M5

# group multiplexers
# The four multiplexers stand side by side at the core's centre, so that each group's tree starts in the
# middle of its registers and the root from clk stays short.
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set step [ord::microns_to_dbu 1.296]
foreach group {0 1 2 3} {
    set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "u_clock_mux$group.*"]
    if {[llength $found] != 1} {
        utl::error FLW 921 "group $group has [llength $found] clock multiplexer cells, not one"
    }
    set mux [$block findInst [lindex $found 0]]
    $mux setLocation [expr {$centre_x + ($group - 2) * $step}] $centre_y
    $mux setPlacementStatus PLACED
}
detailed_placement

# memory clock pins
# Each memory's clock pin is clocked ahead of the registers that drive its inputs, to give its 50 ps hold
# requirement without a buffer on every input pin. The tree builds the offset and then drops the latency.
set memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend memory_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
if {[llength $memory_clock_pins] != 16} {
    utl::error FLW 922 "found [llength $memory_clock_pins] memory clock pins, not 16"
}
set_clock_latency -$::env(GQR_MEMORY_CLOCK_LEAD) $memory_clock_pins
