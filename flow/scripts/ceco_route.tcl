# Edits on a routed block, with only the nets that they change routed again

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# The edits are a script run in the caller's frame. The route follows the post-route ECO's (flow/scripts/eco.tcl),
# whose notes give the reason for each step.
proc route_edits {edits} {
    set block [ord::get_db_block]

    # Cells and connections before the edits
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets_before {}
    foreach net [$block getNets] {
        dict set nets_before [$net getName] [net_pins $net]
    }

    # The global router follows every change from here on, so it is started before the first edit.
    set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer 0.2
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.35
    global_route -start_incremental

    # Wires held off their nets while the edits run
    set held_wires {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            odb::dbWire_detach $wire
            dict set held_wires [$net getName] $wire
        }
    }

    uplevel 1 $edits

    # New and resized cells legalized around the others, which stay where they are
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Held wires back on their nets
    set orphaned 0
    dict for {name wire} $held_wires {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            odb::dbWire_destroy $wire
            incr orphaned
        } else {
            $wire attach $net
        }
    }
    puts "ceco: [dict size $held_wires] wires put back, $orphaned of them destroyed with their removed nets"

    # Changed cells: new, of another master or moved
    set changed_cells {}
    set added 0
    set resized 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            dict set changed_cells $name 1
            incr added
            continue
        }
        lassign [dict get $cells_before $name] master x y
        if {$master ne [[$inst getMaster] getName]} {
            dict set changed_cells $name 1
            incr resized
        }
        if {[list $x $y] ne [$inst getLocation]} {
            dict set changed_cells $name 1
            incr moved
        }
    }
    set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]

    # Changed nets: new, with other pins, or with a pin on a changed cell
    set changed_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set changed 1
            }
        }
        if {$changed} {
            dict set changed_nets $net 1
        }
    }

    # Global routes of the changed nets, with every other wire detached while the router works
    set detached {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        if {[dict exists $changed_nets $net]} {
            odb::dbWire_destroy $wire
        } else {
            odb::dbWire_detach $wire
            dict set detached $net $wire
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file [stage_file reports/congestion_ceco.rpt]
    dict for {net wire} $detached {
        $wire attach $net
    }

    # Every net without a wire is routed, and one that is not a changed net is counted.
    set unrouted 0
    set lost 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            incr unrouted
            incr lost [expr {![dict exists $changed_nets $net]}]
        }
    }
    puts "ceco: $added cells added, $removed removed, $resized resized, $moved moved,\
        [dict size $changed_nets] nets changed"
    puts "ceco: $unrouted nets to route, $lost of them unchanged nets that lost their wires"

    # Detailed routes, with the tree's spacing rule taken off for the router as in the post-route ECO
    set ndr_nets 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ndr_nets
        }
    }
    puts "ceco: $ndr_nets nets taken off their non-default rule for the router"
    set route_passes 6
    if {$unrouted} {
        detailed_route -output_drc [stage_file reports/drc_ceco.rpt] -verbose 1 -drc_report_iter_step 1 \
            -droute_end_iter $route_passes
        puts "ceco: [drt::detailed_route_num_drvs] router markers after the last pass (passes 0 to $route_passes),\
            see [stage_file reports/drc_ceco.rpt]"
    }
    if {![design_is_routed]} {
        error "ceco: the design has unrouted nets"
    }
}
