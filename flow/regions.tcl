# unit regions
# Each unit of the floorplan plan gets a region of its boxes, and its cells a group in it, so that the placer
# keeps them there (specification, section "Floorplan"). A cell belongs to a unit when its name starts with the
# unit's instance. Synthesis leaves some of a unit's logic at the top level without a name; such a cell joins
# the unit when the nets of its pins reach that unit and no other. Some cells stand with another unit, as the
# plan's guests: a memory wrapper's cells join the region of the unit that the memory's pins face, and the ingress
# key store, which only the miss tracker reads, joins the miss tracker's. The placer keeps every other cell out of
# a region, so port buffers, the memory test, the clock multiplexers and top-level cells that reach several units
# stand in the room between the regions.
source $::env(GQR_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set prefixes [dict keys $::plan_units]

proc unit_of {name prefixes} {
    foreach unit $prefixes {
        if {[string first "$unit." $name] == 0} {
            return $unit
        }
    }
    return ""
}

proc named_unit {name} {
    set dot [string first . $name]
    return [expr {$dot < 0 ? "" : [string range $name 0 [expr {$dot - 1}]]}]
}

set groups {}
set regions {}
foreach {unit boxes} $::plan_units {
    set region [odb::dbRegion_create $block "region_$unit"]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [plan_x $x0] [plan_y $y0] [plan_x $x1] [plan_y $y1]
    }
    dict set regions $unit $region
    dict set groups $unit [odb::dbGroup_create $region "group_$unit"]
}
set guest_groups {}
foreach {guest host} $::plan_guests {
    set name [string trimright [string map {[ _} $guest] ._]
    dict set guest_groups $guest [odb::dbGroup_create [dict get $regions $host] "group_$name"]
}

set counts {}
set joined {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set guest ""
    foreach prefix [dict keys $guest_groups] {
        if {[string first $prefix $name] == 0} {
            set guest $prefix
            break
        }
    }
    if {$guest ne ""} {
        [dict get $guest_groups $guest] addInst $inst
        dict incr counts $guest
        continue
    }
    set unit [unit_of $name $prefixes]
    if {$unit eq "" && [named_unit $name] eq ""} {
        # a top-level cell: the units that its nets reach
        set reached {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
                continue
            }
            set other_iterms [$net getITerms]
            if {[llength $other_iterms] > 64} {
                continue
            }
            foreach other $other_iterms {
                set other_name [[$other getInst] getName]
                set other_unit [unit_of $other_name $prefixes]
                if {$other_unit eq ""} {
                    set other_unit [named_unit $other_name]
                }
                if {$other_unit ne "" && $other_unit ni $reached} {
                    lappend reached $other_unit
                }
            }
        }
        if {[llength $reached] == 1 && [dict exists $groups [lindex $reached 0]]} {
            set unit [lindex $reached 0]
            dict incr joined $unit
        }
    }
    if {$unit ne ""} {
        [dict get $groups $unit] addInst $inst
        dict incr counts $unit
    }
}
foreach unit [concat $prefixes [dict keys $guest_groups]] {
    set count [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
    set extra [expr {[dict exists $joined $unit] ? [dict get $joined $unit] : 0}]
    puts [format "group %-30s %6d cells, %5d of them top-level cells that reach it alone" $unit $count $extra]
    if {$count == 0} {
        utl::error FLW 921 "group of $unit holds no cells"
    }
}
