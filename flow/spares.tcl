# spare cells
# The spares go in before the first global placement, so that the chains take the spare flops with the others,
# and stand fixed on free sites, so that neither the placer nor repair moves them.
set block [ord::get_db_block]
set db [ord::get_db]
set gates {NAND2x1 NAND2x2 NOR2x1 NOR2x2 AOI22x1 OAI22x1 AND2x2 OR2x2 XOR2x1 XOR2x2 INVx1 INVx2 BUFx2}
set flop SDFHx1
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set share [expr {$::env(GQR_SPARE_AREA_PCT) / 100.0}]
set scan_enable [[$block findBTerm scan_en] getNet]

proc master_area {master} {
    return [expr {[$master getWidth] * [$master getHeight]}]
}

set cluster_area 0
foreach cell [concat $gates $flop] {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set masters($cell) $master
    set cluster_area [expr {$cluster_area + [master_area $master] + [master_area $tie_master]}]
}

# The clock of a region's spare flops is the root that most of its flops hang from: a group multiplexer's
# output or a clock port, ahead of any clock gate, so that a fix gets a free-running clock.
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set source [$driver getInst]
        if {[string match u_clock_mux* [$source getName]]} {
            return $net
        }
        if {[string match ICG* [[$source getMaster] getName]]} {
            set net [[$source findITerm CLK] getNet]
            continue
        }
        set inputs [lsearch -all -inline -not [lmap iterm [$source getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getNet] : ""}
        }] ""]
        if {[llength $inputs] != 1} {
            return NULL
        }
        set net [lindex $inputs 0]
    }
    return NULL
}

# free sites: row segments by height, and what already stands on them
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
    set ::site_width [[$row getSite] getWidth]
    set ::row_height [[$row getSite] getHeight]
}
proc occupy {y x0 x1} {
    lappend ::taken($y) [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
        occupy $y [$box xMin] [$box xMax]
    }
}

proc free {y x0 x1} {
    if {![info exists ::taken($y)]} {
        return 1
    }
    foreach span $::taken($y) {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 0
        }
    }
    return 1
}

# The free place of a given width nearest to a point, inside one box: for each row of the box, the snapped
# point itself and the edges of what stands there are tried.
proc nearest_place {box width x y} {
    lassign $box left bottom right top
    set best {}
    set best_cost {}
    set rows {}
    foreach row_y [array names ::segments] {
        if {$row_y >= $bottom && $row_y + $::row_height <= $top} {
            lappend rows [list [expr {abs($row_y - $y)}] $row_y]
        }
    }
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry dy row_y
        if {$best_cost ne "" && $dy >= $best_cost} {
            break
        }
        set edges [list [expr {$x - $width / 2}]]
        if {[info exists ::taken($row_y)]} {
            foreach span $::taken($row_y) {
                lappend edges [lindex $span 1] [expr {[lindex $span 0] - $width}]
            }
        }
        foreach segment $::segments($row_y) {
            lassign $segment start end orient origin
            set low [expr {max($start, $left)}]
            set high [expr {min($end, $right) - $width}]
            foreach edge [concat $edges $low $high] {
                set sites [expr {($edge - $origin) / $::site_width}]
                foreach candidate [list [expr {$origin + $sites * $::site_width}] [expr {$origin + ($sites + 1) * $::site_width}]] {
                    if {$candidate < $low || $candidate > $high || ![free $row_y $candidate [expr {$candidate + $width}]]} {
                        continue
                    }
                    set cost [expr {abs($candidate + $width / 2 - $x) + $dy}]
                    if {$best_cost eq "" || $cost < $best_cost} {
                        set best_cost $cost
                        set best [list $candidate $row_y $orient]
                    }
                }
            }
        }
    }
    return $best
}

# Cluster sites: shared among a region's boxes by area, then a grid of equal cells in each box.
proc cluster_points {boxes count} {
    set total 0.0
    foreach box $boxes {
        lassign $box left bottom right top
        set total [expr {$total + double($right - $left) * ($top - $bottom)}]
    }
    set given 0
    set remainders {}
    foreach box $boxes {
        lassign $box left bottom right top
        set exact [expr {$count * double($right - $left) * ($top - $bottom) / $total}]
        lappend shares [expr {int($exact)}]
        lappend remainders [expr {$exact - int($exact)}]
        incr given [expr {int($exact)}]
    }
    foreach index [lsort -real -decreasing -indices $remainders] {
        if {$given >= $count} {
            break
        }
        lset shares $index [expr {[lindex $shares $index] + 1}]
        incr given
    }
    set points {}
    foreach box $boxes share $shares {
        if {$share == 0} {
            continue
        }
        lassign $box left bottom right top
        set width [expr {double($right - $left)}]
        set height [expr {double($top - $bottom)}]
        set columns [expr {max(1, min($share, int(round(sqrt($share * $width / $height)))))}]
        set rows [expr {int(ceil(double($share) / $columns))}]
        for {set index 0} {$index < $share} {incr index} {
            set column [expr {$index % $columns}]
            set row [expr {$index / $columns}]
            set in_row [expr {$row == $rows - 1 ? $share - $row * $columns : $columns}]
            lappend points [list $box \
                [expr {int($left + ($column + 0.5) * $width / $in_row)}] \
                [expr {int($bottom + ($row + 0.5) * $height / $rows)}]]
        }
    }
    return $points
}

proc place_pair {tie spare box x y} {
    set width [expr {[[$tie getMaster] getWidth] + [[$spare getMaster] getWidth]}]
    set place [nearest_place $box $width $x $y]
    if {$place eq ""} {
        utl::error FLW 941 "no free sites for [$spare getName] in its region"
    }
    lassign $place left bottom orient
    set spare_left [expr {$left + [[$tie getMaster] getWidth]}]
    foreach inst [list $tie $spare] at [list $left $spare_left] {
        $inst setOrient $orient
        $inst setLocation $at $bottom
        $inst setPlacementStatus FIRM
    }
    occupy $bottom $left [expr {$left + $width}]
}

# regions, their cell area and their clock roots
if {![llength [$block getRegions]]} {
    utl::error FLW 940 "no unit regions to hold spare cells"
}
set total_clusters 0
set spare_area 0
foreach region [$block getRegions] {
    set unit [string range [$region getName] [string length region_] end]
    set short [regsub {^u_} [lindex [split $unit .] end] ""]
    set host [$block findGroup group_$unit]
    set area 0
    set roots {}
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set area [expr {$area + [master_area [$inst getMaster]]}]
            if {[[$inst getMaster] isSequential] && [string match SDFH* [[$inst getMaster] getName]]} {
                set root [clock_root [[$inst findITerm CLK] getNet]]
                if {$root ne "NULL"} {
                    dict incr roots [$root getName]
                }
            }
        }
    }
    if {![dict size $roots]} {
        utl::error FLW 942 "no flop of $unit reaches a clock root"
    }
    set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]]
    set count [expr {max(1, int(round($share * $area / $cluster_area)))}]
    if {$short in $::env(GQR_SPARE_TWO_CLUSTERS)} {
        set count [expr {max(2, $count)}]
    }
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]

    # clusters: the flop first, then the gates, each right of its tie
    set index 0
    foreach point [cluster_points $boxes $count] {
        lassign $point box x y
        foreach cell [concat $flop $gates] {
            set name spare_${short}_${cell}_$index
            set spare [odb::dbInst_create $block $masters($cell) $name]
            set tie [odb::dbInst_create $block $tie_master tie_$name]
            set low [odb::dbNet_create $block ${name}_low]
            [$tie findITerm L] connect $low
            if {$cell eq $flop} {
                # SI stays on the tie until the chains are stitched
                [$spare findITerm D] connect $low
                [$spare findITerm SI] connect $low
                [$spare findITerm SE] connect $scan_enable
                [$spare findITerm CLK] connect $clock_net
                [$spare findITerm QN] connect [odb::dbNet_create $block ${name}_qn]
            } else {
                foreach iterm [$spare getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                $spare setDoNotTouch 1
            }
            $tie setDoNotTouch 1
            if {$host ne "NULL"} {
                $host addInst $spare
                $host addInst $tie
            }
            place_pair $tie $spare $box $x $y
            set spare_area [expr {$spare_area + [master_area $masters($cell)] + [master_area $tie_master]}]
        }
        incr index
    }
    incr total_clusters $count
    utl::info FLW 943 [format "spares %-14s %3d clusters, flops on %s" $short $count [$clock_net getName]]
}

set cell_area 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIELOW CORE_TIEHIGH}} {
        set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
    }
}
set micron [expr {double([$block getDbUnitsPerMicron]) ** 2}]
utl::info FLW 944 [format "%d spare clusters, %.1f um2 with their ties, %.2f%% of %.0f um2 of cells" \
    $total_clusters [expr {$spare_area / $micron}] [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / $micron}]]
global_connect
