# Holds a placed level and its flow settings to the floorplan and scan targets of the plan.

set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root scripts own_checks.tcl]
set level $::env(FLOW_LEVEL)
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
} else {
    set database [file join $::env(FLOW_BUILD) 3_2_detail_place.odb]
}
source [file join $project_root flow $level settings.tcl]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Targets
set limits [read [open [file join $project_root signoff $level.limits.toml]]]
regexp {\[routing\]\s*top_layer\s*=\s*"(M\d)"} $limits -> top_layer
set target_utilization 0.54
set utilization_tolerance 0.02
set least_halo 2.0
# Rows beyond each end of a partition's macro column: (768 rows less two macros and four keep-outs) / 2
set macro_end_band 17.28
set pin_side_layers {sib_part {M3 M5} sib_top {M3 M4 M5 M6}}

# Flow settings
if {[info exists utilization] && abs($utilization - $target_utilization) > 1e-6} {
    fail "settings: utilization target $utilization, plan $target_utilization"
}
if {$max_routing_layer ne $top_layer} {
    fail "settings: top routing layer $max_routing_layer, specification $top_layer"
}
if {$macro_halo_x < $least_halo} {
    fail "settings: macro halo $macro_halo_x um, at least $least_halo um"
}
foreach layer $pin_layers {
    if {$layer ni [dict get $pin_side_layers $level]} {
        fail "settings: pin layer $layer"
    }
}

# Routing layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
    fail "routing: the database routes signals up to level [$block getMaxRoutingLayer], specification $top_layer"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $supply_pin_layer} {
                    fail "pins: supply pin [$bterm getName] on [$layer getName], plan $supply_pin_layer"
                }
            } elseif {[$layer getRoutingLevel] > $top_level} {
                fail "pins: [$bterm getName] on [$layer getName], above $top_layer"
            }
        }
    }
}

# Macros, keep-outs and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set kept_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        lappend kept_out [list [expr {max([$core xMin], [$box xMin] - [ord::microns_to_dbu $macro_halo_x])}] \
            [expr {max([$core yMin], [$box yMin] - [ord::microns_to_dbu $macro_halo_y])}] \
            [expr {min([$core xMax], [$box xMax] + [ord::microns_to_dbu $macro_halo_x])}] \
            [expr {min([$core yMax], [$box yMax] + [ord::microns_to_dbu $macro_halo_y])}]]
    }
}
set cell_area 0.0
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set box [$inst getBBox]
    foreach area $kept_out {
        lassign $area x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            incr intruders
            break
        }
    }
}
if {$intruders} {
    fail "keep-out: $intruders cells inside a macro or its halo"
}

# Kept-out area as the union of the halo boxes, counted on a grid of their own edges
set xs [lsort -integer -unique [concat [$core xMin] [$core xMax] {*}[lmap area $kept_out {list [lindex $area 0] [lindex $area 2]}]]]
set ys [lsort -integer -unique [concat [$core yMin] [$core yMax] {*}[lmap area $kept_out {list [lindex $area 1] [lindex $area 3]}]]]
set kept_out_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
        foreach area $kept_out {
            lassign $area x1 y1 x2 y2
            if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
                set kept_out_area [expr {$kept_out_area + [um [expr {[lindex $xs $i+1] - [lindex $xs $i]}]] * [um [expr {[lindex $ys $j+1] - [lindex $ys $j]}]]}]
                break
            }
        }
    }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $kept_out_area}]
set layout_utilization [expr {$cell_area / $free_area}]
puts [format "check_floorplan: %s utilization of this layout %.1f%% (%.1f um2 of cells and taps over %.1f um2 outside macros and halos)" \
    $level [expr {100 * $layout_utilization}] $cell_area $free_area]

# Utilization of the scan netlist
# The target holds the scan netlist's cells and taps as they enter placement, read from the tap stage's database.
# The flow's repair, the tree and hold buffers come on top, and the figure of the layout above is reported only.
if {$level eq "sib_part"} {
    set netlist_area 0.0
    set netlist_db [ord::get_db]
    if {![info exists ::env(FLOW_BUILD)]} {
        fail "utilization: FLOW_BUILD is not set, so the tap stage's database cannot be read"
    } else {
        set tap_stage [odb::dbDatabase_create]
        odb::read_db $tap_stage [file join $::env(FLOW_BUILD) 2_3_tapcell.odb]
        foreach inst [[[$tap_stage getChip] getBlock] getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock]} {
                set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
        set netlist_utilization [expr {$netlist_area / $free_area}]
        puts [format "check_floorplan: %s utilization of the scan netlist %.1f%% (%.1f um2 of cells and taps)" \
            $level [expr {100 * $netlist_utilization}] $netlist_area]
        if {abs($netlist_utilization - $target_utilization) > $utilization_tolerance} {
            fail [format "utilization %.1f%%, plan %.0f%% within %.0f points" [expr {100 * $netlist_utilization}] \
                [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
        }
    }
}

# Macro orientation: partitions upright, every memory's signal pins facing the die's centre line, and the
# partition's bank macro columns centred on the west and east core edges
foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "sib_part"} {
        if {[$inst getOrient] ne "R0"} {
            fail "macro [$inst getName] is [$inst getOrient], plan R0"
        }
        continue
    }
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pin_x [[$iterm getBBox] xCenter]
        }
    }
    set macro_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pins_east [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > $macro_x}]
    set die_east [expr {$macro_x > [$die xCenter]}]
    if {$pins_east == $die_east} {
        fail "macro [$inst getName] ([$inst getOrient]) turns its pins away from the logic"
    }
    if {$level eq "sib_part"} {
        set north_band [expr {[$box yMin] > [$core yCenter] ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
        if {abs([um $north_band] - $macro_end_band) > 0.27} {
            fail [format "macro %s leaves %.2f um of rows at its column's end, plan %.2f um" [$inst getName] \
                [um $north_band] $macro_end_band]
        }
        if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} {
            fail "macro [$inst getName] is not on the west or east core edge"
        }
    }
}

# Pin sides
proc pin_box {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [dict create xMin [$box xMin] yMin [$box yMin] xMax [$box xMax] yMax [$box yMax] \
        xCenter [expr {([$box xMin] + [$box xMax]) / 2}]]
}
if {$level eq "sib_part"} {
    set strip_left [$core xMax]
    set strip_right [$core xMin]
    foreach area $kept_out {
        lassign $area x1 y1 x2 y2
        if {$x1 == [$core xMin]} {
            set strip_left [expr {min($strip_left, $x2)}]
        } else {
            set strip_right [expr {max($strip_right, $x1)}]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [pin_box $bterm]
        set side [expr {[dict get $box yMax] == [$die yMax] ? "north" : ([dict get $box yMin] == [$die yMin] ? "south" : "other")}]
        set wanted [expr {[$bterm getIoType] eq "INPUT" ? "north" : "south"}]
        if {$side ne $wanted} {
            fail "pins: [$bterm getName] on the $side side, plan $wanted"
        } elseif {[dict get $box xMin] < $strip_left || [dict get $box xMax] > $strip_right} {
            fail "pins: [$bterm getName] outside the logic strip"
        }
    }
    set clock_box [pin_box [$block findBTerm $clock_port]]
    set clock_offset [expr {[dict get $clock_box xCenter] - [$die xCenter]}]
    if {abs($clock_offset) > [ord::microns_to_dbu 1.0] || [dict get $clock_box yMax] != [$die yMax]} {
        fail "pins: $clock_port is not at the middle of the north edge"
    }
}

if {$level eq "sib_top"} {
    set north_end [expr {[ord::microns_to_dbu [expr {$front_end_width + $channel_width}]]}]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name eq $clock_port} {
            continue
        }
        set box [pin_box $bterm]
        switch -glob -- $name {
            lane_* { set wanted west }
            pix_* { set wanted east }
            default { set wanted north }
        }
        set side other
        if {[dict get $box xMin] == [$die xMin]} {
            set side west
        } elseif {[dict get $box xMax] == [$die xMax]} {
            set side east
        } elseif {[dict get $box yMax] == [$die yMax]} {
            set side north
        }
        if {$side ne $wanted} {
            fail "pins: $name on the $side side, plan $wanted"
        } elseif {$side eq "north" && [dict get $box xMax] > $north_end} {
            fail "pins: $name is not above the front end"
        }
    }
    set clock_box [pin_box [$block findBTerm $clock_port]]
    if {abs([dict get $clock_box xCenter] - [$die xCenter]) > [ord::microns_to_dbu 1.0] || [dict get $clock_box yMax] != [$die yMax]} {
        fail "pins: $clock_port is not at the middle of the north edge"
    }

    # Partitions in one row, with channels of at most 12 um between them
    set parts {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "sib_part"} {
            lappend parts [list [[$inst getBBox] xMin] $inst]
        }
    }
    set parts [lsort -integer -index 0 $parts]
    if {[llength $parts] != 4} {
        fail "partitions: [llength $parts] found"
    }
    for {set i 1} {$i < [llength $parts]} {incr i} {
        set west_box [[lindex $parts $i-1 1] getBBox]
        set east_box [[lindex $parts $i 1] getBBox]
        set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        if {$channel > 12.0 || $channel <= 0} {
            fail "partitions: channel of $channel um west of [[lindex $parts $i 1] getName]"
        }
        if {[$east_box yMin] != [$west_box yMin]} {
            fail "partitions: [[lindex $parts $i 1] getName] is out of the row"
        }
    }
}

# Scan: no plain flop left, and every scan flop on exactly one chain from its scan-in to its scan-out port
# Spare flops (spare_*) stand ready for metal-only fixes, with every input tied off, so they are on no chain.
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQ} $name]} {
        fail "scan: [$inst getName] is a plain $name"
    } elseif {[regexp {^SDFH} $name] && [string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
    } elseif {[regexp {^SDFH} $name]} {
        dict set scan_flops [$inst getName] 0
    }
}
foreach inst $spare_flops {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            fail "scan: spare flop [$inst getName] has its [[$iterm getMTerm] getName] input not tied off"
        }
    }
}
dict for {clock ports} $scan_chains {
    foreach {in_port out_port} $ports {
        lassign [trace_chain $block $in_port $out_port] reached stages
        foreach stage $stages {
            if {[string match spare_* $stage]} {
                fail "scan: spare flop $stage is on the chain from $in_port"
            }
            dict incr scan_flops $stage
        }
        if {!$reached} {
            fail "scan: the chain from $in_port does not reach $out_port"
        }
        puts "check_floorplan: chain $in_port to $out_port, [llength $stages] flops"
    }
}
dict for {name count} $scan_flops {
    if {$count != 1} {
        fail "scan: $name is on $count chains"
    }
}
if {![dict size $scan_flops]} {
    fail "scan: no scan flops"
}

# Verdict
foreach failure $failures {
    puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
    puts "check_floorplan: $level failed"
    exit 1
}
if {[llength $spare_flops]} {
    puts "check_floorplan: [llength $spare_flops] spare flops (spare_*) on no chain, every input tied off, for metal-only fixes"
}
puts "check_floorplan: $level passed ([dict size $scan_flops] scan flops on [expr {[llength [join [dict values $scan_chains]]] / 2}] chains)"
