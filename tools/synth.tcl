set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries: the slow corner of each flavour, the memories' run-time views last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Only flip-flops with a scan twin of the same drive may be used (DFFHQNx1 to x3 become SDFHx1 to x3
# after the floorplan), and no latch: the lockup latches are added at stitching.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names, values and polarity, so that equivalence pairs them one to one and the
# scan swap finds every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Each constant output gets a tie cell of its own, so that a scan output can take its chain's end.
set_tie_cells -per_port

# Units keep their instance names as the prefix of every cell.
set_keep_hierarchy -all -across

set include_args {}
foreach dir $::env(SYNTH_INCLUDES) {
    lappend include_args -include $dir
}
read_rtl -top $::env(SYNTH_TOP) {*}$include_args {*}$::env(SYNTH_FILES)
link_design

# The RTL's clock gates stay, whatever their enables.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
write_register_record -flat $out/registers.tsv
report_cell_usage -flat > $out/cells.txt
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
