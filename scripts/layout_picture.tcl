# picture of a placed or routed layout, from its DEF, for the README and run records
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# the supply mesh covers everything at this scale, so leave it out of the picture
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# upper routing layers hide the memories and cells below them
set options {}
foreach layer $::env(HIDE_LAYERS) {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(UM_PER_PIXEL) {*}$options $::env(PICTURE)
