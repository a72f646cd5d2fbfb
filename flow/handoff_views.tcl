# one hand-off view of the final database: a mode's constraints, a corner's timing model or the physical netlist
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set view $::env(VIEW)
set out $::env(OUT)

# netlist with taps, fillers and decaps, for layout against schematic at the top
if {$view eq "netlist"} {
    write_verilog $out
    exit
}

# The timing model is written from constraints without driving cells, which would otherwise be counted
# into every input arc and hide hold at the top.
set ::clock_tree_built 1
set here [pwd]
cd $::env(SDC_ROOT)
read_sdc constraints/gqr_$::env(MODE).sdc
cd $here
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

if {$view eq "sdc"} {
    write_sdc -no_timestamp $out
} else {
    write_timing_model -library_name gqr_top_$::env(CORNER) -cell_name gqr_top $out
}
