# abstract of the final database
# The grid's pins come from pdngen on M9 alone, so the M8 straps join them here as a second port of each
# supply. The straps and vias on M8 and M9 are then taken out of this session's copy of the block, so that
# the abstract obstructs M1 to M7 only and leaves the two grid layers to the pins.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid_layers {M8 M9}

# the M8 straps as pins
set strap_layer [$tech findLayer M8]
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set pin [odb::dbBPin_create [$block findBTerm $supply]]
    set straps 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $strap_layer} {
                odb::dbBox_create $pin $strap_layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                incr straps
            }
        }
    }
    if {!$straps} {
        utl::error FLW 941 "$supply has no straps on M8"
    }
    $pin setPlacementStatus FIRM
    utl::info FLW 942 "$supply: $straps M8 straps added to its pins"
}

# grid layers out of the obstructions
set removed 0
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$sbox getTechLayer]
            }
            if {[$layer getName] in $grid_layers} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
}
utl::info FLW 943 "$removed grid shapes and vias on [join $grid_layers { and }] left to the pins"

write_abstract_lef -bloat_occupied_layers $::env(OUT)
