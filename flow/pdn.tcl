# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails on M1 and M2, straps on M5 to M7
# The rails are thin (some 50 ohm/um), so the M5 straps stand 2.16 um apart: no cell is more than
# about a micron of rail from a strap.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 1.0

# The bumps sit 70.7 um apart on each rail, so the M8 and M9 meshes carry twice the width of a
# 1.6 um strap at 10.8 um (M8 at its 2 um limit, on a shorter pitch): half its sheet resistance.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.375 -pitch 6.75 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 2.2 -pitch 10.8 -offset 1.6

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays break the via spacing rules above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: their supply pins run across them on M4 and take the M5 straps that pass over
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $memory_masters} {
        lappend memory_masters [$master getName]
    }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}
