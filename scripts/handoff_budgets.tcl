# port timing of sample ports, on the final database or on the timing model in a one-cell wrapper
# Every sample input gets a delay of 0 against its clock's port and every sample output an external delay
# of 0, so that the figures are what the timing model's setup, hold and clock-to-output arcs hold. Each is
# printed as "port NAME KIND VALUE" in ps.
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# the final database with its parasitics and functional constraints, or the model alone
if {$::env(SIDE) eq "database"} {
    read_db $::env(ODB_FILE)
    set ::clock_tree_built 1
    set here [pwd]
    cd $::env(SDC_ROOT)
    read_sdc constraints/gqr_func.sdc
    cd $here
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF_FILE)
} else {
    read_liberty $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design gqr_wrapper
    create_clock -name clk -period $::env(CLK_PERIOD) -waveform [list 0 [expr {$::env(CLK_PERIOD) / 2.0}]] [get_ports clk]
    create_clock -name reg_clk -period $::env(REG_CLK_PERIOD) -waveform [list 0 [expr {$::env(REG_CLK_PERIOD) / 2.0}]] \
        [get_ports reg_clk]
    set_clock_groups -asynchronous -group clk -group reg_clk
    set_clock_uncertainty -setup 30 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_case_analysis 0 [get_ports {scan_en test_mode scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
    set_load 10 [all_outputs]
    # The model's check arcs already hold the block's derates, and its delay arcs take the top's: these are
    # the block's own.
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    # The model's clock-to-output arcs hold the block's clock tree, which a timer counts only for a
    # propagated clock.
    set_propagated_clock [all_clocks]
}

proc worst {paths property} {
    if {![llength $paths]} {
        return none
    }
    return [format %.2f [get_property [lindex $paths 0] $property]]
}

proc arrival {paths} {
    if {![llength $paths]} {
        return none
    }
    return [format %.2f [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]]
}

set file [open $::env(PORTS)]
set samples [split [string trim [read $file]] "\n"]
close $file
foreach sample $samples {
    lassign $sample name direction clock
    set port [get_ports $name]
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock $port
        puts "port $name setup [worst [find_timing_paths -from $port -path_delay max] slack]"
        puts "port $name hold [worst [find_timing_paths -from $port -path_delay min] slack]"
    } else {
        set_output_delay 0 -clock $clock $port
        puts "port $name clock_to_output_max [arrival [find_timing_paths -to $port -path_delay max]]"
        puts "port $name clock_to_output_min [arrival [find_timing_paths -to $port -path_delay min]]"
    }
}
