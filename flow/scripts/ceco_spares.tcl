# Spare cell clusters for metal-only fixes

# Cells of each cluster, by name within the cluster, all tied low by the cluster's own TIELO
set spare_cells {
    inv_0 INVx1_ASAP7_75t_R
    inv_1 INVx1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    ao21 AO21x1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

# Standard cell centres in a square grid of bins pitch wide (dbu), 0.7 as wide inside the dense regions, which
# doubles the clusters there
proc spare_bins {centres pitch regions} {
    set bins {}
    set dense_pitch [expr {0.7 * $pitch}]
    foreach {x y} $centres {
        set key [list [expr {$x / $pitch}] [expr {$y / $pitch}]]
        foreach region $regions {
            lassign $region x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set key [list dense [expr {int($x / $dense_pitch)}] [expr {int($y / $dense_pitch)}]]
                break
            }
        }
        dict lappend bins $key $x $y
    }
    return $bins
}

# Cluster points {x y}: in each bin, the standard cell nearest the centroid of the bin's cells
proc spare_points {bins} {
    set points {}
    dict for {key members} $bins {
        set sum_x 0.0
        set sum_y 0.0
        foreach {x y} $members {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set mean_x [expr {2 * $sum_x / [llength $members]}]
        set mean_y [expr {2 * $sum_y / [llength $members]}]
        set shortest inf
        foreach {x y} $members {
            set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
            if {$distance < $shortest} {
                set shortest $distance
                set nearest [list $x $y]
            }
        }
        lappend points $nearest
    }
    return $points
}

# Distance (dbu) from the farthest standard cell centre to its nearest cluster point
proc spare_reach {centres points} {
    set farthest 0
    foreach {x y} $centres {
        set nearest inf
        foreach point $points {
            lassign $point point_x point_y
            set nearest [expr {min($nearest, hypot($x - $point_x, $y - $point_y))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    return $farthest
}

# Clusters for about share of the level's standard cells, one in each bin of a square grid that holds standard cells,
# with no standard cell farther than reach (um) from a cluster. dense_regions are boxes {x1 y1 x2 y2} in um.
proc place_spare_clusters {share reach {dense_regions {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            error "spares: the block has spare cells already ([$inst getName])"
        }
    }

    # Standard cells
    set centres {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            set box [$inst getBBox]
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set cell_count [expr {[llength $centres] / 2}]
    set cluster_size [expr {[dict size $::spare_cells] + 1}]
    set wanted [expr {max(1, round($share * $cell_count / $cluster_size))}]

    # Grid pitch
    # The count of occupied bins jumps as the pitch falls (62 to 77 between 15 and 14.75 um on the placed partition),
    # so the pitch whose count comes nearest is taken, among those that leave no standard cell beyond reach.
    set regions [lmap region $dense_regions {lmap value $region {ord::microns_to_dbu $value}}]
    set step [ord::microns_to_dbu 0.25]
    set best_miss inf
    # A square bin leaves its cells within 0.71 of its pitch of a point at its centre, so pitches from 1.4 times the reach
    # down are tried.
    for {set trial [ord::microns_to_dbu [expr {1.4 * $reach}]]} {$trial > $step} {incr trial -$step} {
        set bins [spare_bins $centres $trial $regions]
        set miss [expr {abs([dict size $bins] - $wanted)}]
        if {$miss < $best_miss} {
            set trial_points [spare_points $bins]
            set trial_farthest [spare_reach $centres $trial_points]
            if {$trial_farthest <= [ord::microns_to_dbu $reach]} {
                set best_miss $miss
                set pitch $trial
                set points $trial_points
                set farthest $trial_farthest
            }
        }
        if {[info exists pitch] && [dict size $bins] > 2 * $wanted} {
            break
        }
    }
    if {![info exists pitch]} {
        error "spares: no grid leaves every standard cell within $reach um of a cluster"
    }

    # Every cell in place is locked, so that the legalizer moves the new cells only.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            dict set locked $inst [$inst getLocation]
        }
    }

    # Clusters
    set spares {}
    set ties {}
    set index 0
    foreach point $points {
        lassign $point x y
        set prefix spare_$index
        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $low
        lappend spares $tie
        lappend ties $low
        dict for {name master} $::spare_cells {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend spares $inst
        }
        foreach inst [lrange $spares end-[expr {$cluster_size - 1}] end] {
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
            $inst setPlacementStatus PLACED
        }
        incr index
    }
    detailed_placement
    dict for {inst location} $locked {
        $inst setPlacementStatus PLACED
        if {[$inst getLocation] ne $location} {
            error "spares: [$inst getName] moved from $location to [$inst getLocation]"
        }
    }

    # Repair must neither use nor remove the spares. A later fix clears dont_touch on the cells and nets that it
    # reconnects, since odb refuses a connection to a dont_touch net.
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }

    # Report
    set units [$block getDbUnitsPerMicron]
    set spread 0
    for {set i 0} {$i < [llength $spares]} {incr i} {
        lassign [lindex $points [expr {$i / $cluster_size}]] x y
        set box [[lindex $spares $i] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set spread [expr {max($spread, $distance)}]
    }
    puts [format "spares: %d clusters of %d cells, %d cells for %d standard cells (%.2f%%)" [llength $points] \
        $cluster_size [llength $spares] $cell_count [expr {100.0 * [llength $spares] / $cell_count}]]
    puts [format "spares: grid pitch %.2f um, %.2f um in %d dense regions" [expr {double($pitch) / $units}] \
        [expr {0.7 * $pitch / $units}] [llength $dense_regions]]
    puts [format "spares: every spare within %.1f um of its cluster point, every standard cell within %.1f um of a\
        cluster" [expr {double($spread) / $units}] [expr {double($farthest) / $units}]]
    return $spares
}
