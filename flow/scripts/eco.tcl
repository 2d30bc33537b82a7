# Post-route repair on extracted parasitics, with the changed nets routed again

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_root scripts corners.tcl]
set ::clock_tree_built 1

# Parasitics of the routed block
# The detailed-route stage extracted the block after saving it, and its SPEF is read here: the database is not
# extracted in this session before the router runs. r12's ECO did so, and its router read 10^6 markers in its
# first pass; the likely cause, not proven, is that extract_parasitics writes each wire back in the order of its
# RC network without the router's end extensions and patches.
set spef [stage_file 5_2_route.spef]
if {![file exists $spef]} {
    error "eco: $spef is missing"
}

load_stage 5_2_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# Nets that the repair changes are estimated from placement. Every other net keeps its extracted parasitics,
# because the SPEF is read over the estimate.
estimate_parasitics -placement
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}
# The port budgets count from a register whose clock arrival lies at the mean, which the constraints find when they
# are read. Read before the extraction, they took another register, and the flow read +6.7 ps on a port path that
# sign-off read at -1.6 ps (r20); read again here they read +0.4 ps. Sign-off measures one corner a run, the flow
# both at once, so the two can still pick different registers.
set eco_sdc [file join $flow_root sdc $level.sdc]
if {[info exists ::env(FLOW_SDC)]} {
    set eco_sdc $::env(FLOW_SDC)
}
read_constraints $eco_sdc
set_propagated_clock [all_clocks]

proc report_repair_state {label} {
    foreach scene {slow fast} {
        puts [format "eco: %s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $scene \
            [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
            [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
    }
    puts "eco: $label [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            incr cells
            incr slvt [string match *_SL [[$inst getMaster] getName]]
        }
    }
    puts [format "eco: %s %d of %d cells SLVT (%.1f%%)" $label $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
report_repair_state before

# Rounds
# Each round repairs on the extraction that the last one left, and a round follows only while a violation remains:
# the B stepping's first ECO on the r27 top read no slew violation on the extraction before it and left 53 pins
# over 110 ps once its new nets were routed, at up to 143 ps, on nets that its long-wire buffers drive (r31).
set eco_rounds 3
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
    puts "eco: round $eco_round"
    # Names of new cells carry the round after the first, so that a net repaired again gets a name of its own.
    set round_suffix [expr {$eco_round == 1 ? "" : "_$eco_round"}]

    # Cells and connections before the repair
    proc connection_of {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        return [lsort $pins]
    }
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets_before {}
    foreach net [$block getNets] {
        dict set nets_before [$net getName] [connection_of $net]
    }

    # The global router follows every change from here on, swaps included (it must be started before any
    # swap). The layer adjustments are the global-route stage's.
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.2
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.35
    global_route -start_incremental

    # Every wire is held off its net while the repairs run, and put back before the changed nets are found.
    # repair_timing's threshold-voltage swaps took the wires off all 11 nets of the two cells they swapped (r20),
    # though a swap keeps footprint and pins, while replace_cell keeps them; with the wires held off, the same two
    # swaps left every net with its wire (60,092 of 60,092, against 60,081 with the wires on).
    set held_wires {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            odb::dbWire_detach $wire
            dict set held_wires [$net getName] $wire
        }
    }

    # Threshold-voltage swaps first
    # A cell swapped to another threshold voltage keeps its footprint, pins and wires, so these repairs need no
    # routing. The platform bars the smallest cells (*xp*) from repair, but swapping a placed one's threshold voltage
    # leaves its layout as it is, so the bar is lifted for the swaps and put back after them.
    proc threshold_voltage_of {lib_cell_name} {
        if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $lib_cell_name -> base vt]} {
            return [list $base $vt]
        }
        return {}
    }
    proc bar_smallest_cells {} {
        set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}
        if {!$::allow_slvt} {
            set_dont_use *_ASAP7_75t_SL
        }
    }
    unset_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
    if {!$::allow_slvt} {
        set_dont_use *_ASAP7_75t_SL
    }
    # The swaps repair to a setup margin, for what remains between the flow's and sign-off's port budgets.
    set eco_setup_margin 5
    if {[worst_slack -max] < $eco_setup_margin} {
        repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization 90
    }
    bar_smallest_cells
    # repair_timing estimates from placement every net at a cell that it swaps, so the nets of the swapped cells lose
    # their extracted parasitics: on the r27 top the swaps' session read +5.7 ps, while the same netlist read -79.6 ps
    # on the extraction, on a reciprocal table's read data net of 62 loads whose routed wire held 340 ps of delay. A
    # swap keeps every pin and wire, so the extraction still fits every net, and it is read again here; the repairs
    # below, and the decision to repair with new cells, then judge the unchanged nets on their extraction.
    foreach scene {slow fast} {
        read_spef -corner $scene $spef
    }
    report_repair_state "setup swaps"

    # Output ports over the transition limit
    # Each gets repeaters along the line from its driver to the port: the global placer sets a port's one driving
    # buffer anywhere on that line, and repair_design left the top's scan outputs, whose pins lie on the north edge
    # beside the clocks, at up to 440 ps over a wire of 285 um. These new cells are routed with the last step's. They
    # go in before the hold swaps, since insert_buffer stops on parasitics that replace_cell has left invalid
    # (EST-0104), which the repair commands below bring up to date themselves.
    proc slew_violating_outputs {} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set report [sta::redirect_string_end]
        set ports {}
        foreach line [split $report "\n"] {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]
                && [llength [get_ports -quiet $name]] && [get_property [get_ports $name] direction] eq "output"} {
                lappend ports $name
            }
        }
        return [lsort -unique $ports]
    }
    set repeater_pitch 60.0
    set repeaters 0
    foreach port [slew_violating_outputs] {
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            error "eco: the output $port has no driving cell"
        }
        lassign [$driver getAvgXY] - x0 y0
        set box [$bterm getBBox]
        set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
        set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
        set units [$block getDbUnitsPerMicron]
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]
        set count [expr {max(1, int(ceil($length / $repeater_pitch)))}]
        for {set i 1} {$i <= $count} {incr i} {
            # Each repeater goes in just ahead of the port, so the chain grows from the driver; the last one stands at
            # the port, the others evenly along the line.
            set f [expr {double($i) / $count}]
            set x [expr {($x0 + $f * ($x1 - $x0)) / double($units)}]
            set y [expr {($y0 + $f * ($y1 - $y0)) / double($units)}]
            set name [string map {[ _ ] ""} $port]_repeater_$i$round_suffix
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports $port] -location [list $x $y] \
                -buffer_name $name -net_name ${name}_out
            incr repeaters
        }
        puts [format "eco: %s, %.0f um from its driver, %d repeaters" $port $length $count]
    }

    # Data nets over the transition limit
    # These are long nets whose wire sets the transition, such as the placement buffers' nets that run 50 um from a
    # bank's select into its pixel rows: the B stepping's 110 ps limit reads 40 such nets at 110 to 129 ps on the
    # routed r20 partition, while their placement and global-route estimates stay under it, so repair_design, which
    # judges by the estimate, changes nothing. Each gets one repeater, half way from its driver to the centroid of
    # its loads that lie beyond half of the farthest load's distance, and the repeater drives those loads. The
    # extraction after routing judges the result.
    # Nets within eco_slew_margin (ps) of the limit are taken too, since routing the new cells moves the wires around
    # them: after routing, the first B stepping ECO on r25 left a net of 20 loads at up to 110.5 ps that had been
    # within the limit before it.
    set eco_slew_margin 2.0
    proc slew_violating_data_nets {margin} {
        set clock_nets {}
        foreach net [sta::find_all_clk_nets] {
            dict set clock_nets [$net getName] 1
        }
        sta::redirect_string_begin
        report_check_types -max_slew -verbose -max_count 20000
        set report [sta::redirect_string_end]
        set nets {}
        set pattern {\nPin (\S+) [\^v][^\n]*\nmax slew\s+[-0-9.]+\s*\nslew\s+[-0-9.]+\s*\n-+\s*\nSlack\s+([-0-9.]+)}
        foreach {-> pin slack} [regexp -all -inline $pattern $report] {
            if {$slack >= $margin} {
                continue
            }
            set pins [get_pins -quiet $pin]
            if {![llength $pins] || [get_property $pins direction] ne "input"} {
                continue
            }
            # The database's own name, since a timer name with brackets (a bus net) is not found in the database.
            set net [[sta::sta_to_db_pin $pins] getNet]
            if {$net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
                dict set nets [$net getName] 1
            }
        }
        return [dict keys $nets]
    }
    # One repeater on a net, half way from its driver to the centroid of its loads that lie beyond half of the
    # farthest load's distance, drives those loads. suffix names the repeater after the net.
    proc far_load_repeater {name suffix} {
        set block [ord::get_db_block]
        set net [$block findNet $name]
        set driver_xy {}
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                # A macro's pin gives no average point here, so the centre of its box serves.
                set box [$iterm getBBox]
                set x [$box xCenter]
                set y [$box yCenter]
            }
            if {[$iterm isOutputSignal]} {
                set driver_xy [list $x $y]
            } else {
                lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {$driver_xy eq {} || ![llength $loads]} {
            error "eco: the net $name has no driver or no load"
        }
        lassign $driver_xy x0 y0
        set farthest 0
        foreach load $loads {
            lassign $load - x y
            set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
        }
        set far_pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign $load pin x y
            if {abs($x - $x0) + abs($y - $y0) >= $farthest / 2.0} {
                lappend far_pins $pin
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        set units [$block getDbUnitsPerMicron]
        set x [expr {($x0 + $sum_x / [llength $far_pins]) / 2.0 / $units}]
        set y [expr {($y0 + $sum_y / [llength $far_pins]) / 2.0 / $units}]
        set buffer_name [string map {\\ "" [ _ ] "" . _} $name]_$suffix
        # The loads go by object: a list of names with escaped brackets (bus registers) matched no pin, and two nets of
        # the first B stepping ECO on r25 got no repeater.
        set load_pins [lmap pin $far_pins {sta::find_pin $pin}]
        if {"" in $load_pins || "NULL" in $load_pins} {
            error "eco: a load of the net $name is not found by name"
        }
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $load_pins -location [list $x $y] \
            -buffer_name $buffer_name -net_name ${buffer_name}_out
        return [format "%d of %d loads behind a repeater at (%.1f, %.1f) um" [llength $far_pins] [llength $loads] $x $y]
    }
    set data_repeaters 0
    foreach name [slew_violating_data_nets $eco_slew_margin] {
        puts "eco: data net $name, [far_load_repeater $name slew_repeater$round_suffix]"
        incr data_repeaters
    }
    report_repair_state "data repeaters"

    # Long wires on paths that miss setup
    # A net whose wire alone takes more than eco_wire_delay (ps) from its driver to a load of a path that misses setup
    # is buffered by repair_design's own net repair, with its wires held to eco_wire_length (um). repair_timing judges a
    # net that it changes by its placement estimate, which reads such a wire short: on the r27 top a reciprocal
    # table's read data net (62 loads up to 152 um west of the macro pin, in the south strip) held 325 ps of wire delay
    # on the extraction and about 230 ps on the estimate, and the repair sized one gate on it, read +6.4 ps and left it
    # at -65.9 ps once routed (r29). One repeater for its far loads left them at 300 ps of transition, since they
    # spread over 135 um. Each pass finds the paths again, since a repaired net can uncover another behind it.
    set eco_wire_delay 100.0
    set eco_wire_length 60.0
    proc long_wire_drivers {threshold} {
        set clock_nets {}
        foreach net [sta::find_all_clk_nets] {
            dict set clock_nets [$net getName] 1
        }
        set drivers {}
        foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
            set path [$path_end path]
            set start [get_full_name [[$path start_path] pin]]
            # The pins run from the endpoint back to the start, so each load comes just ahead of its driver.
            set load {}
            foreach pin [$path pins] {
                if {$load ne {} && [get_property $pin direction] eq "output"} {
                    set edge [lindex [get_timing_edges -from $pin -to $load] 0]
                    if {$edge eq {}} {
                        error "eco: no wire from [get_full_name $pin] to [get_full_name $load] on a path"
                    }
                    set delay [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
                    set net [[sta::sta_to_db_pin $load] getNet]
                    if {$delay > $threshold && $net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
                        dict set drivers [get_full_name $pin] [format %.1f $delay]
                    }
                }
                if {[get_full_name $pin] eq $start} {
                    break
                }
                set load [expr {[get_property $pin direction] eq "input" ? $pin : {}}]
            }
        }
        return $drivers
    }
    array set wire_margin_keys [list -slew_margin $data_slew_margin]
    set wire_slew_margin [rsz::parse_percent_margin_arg -slew_margin wire_margin_keys]
    set wire_nets 0
    set wire_buffers 0
    set wire_done {}
    for {set pass 1} {$pass <= 10} {incr pass} {
        set drivers [long_wire_drivers $eco_wire_delay]
        set found 0
        dict for {driver delay} $drivers {
            if {[dict exists $wire_done $driver]} {
                continue
            }
            dict set wire_done $driver 1
            incr found
            set before [llength [$block getInsts]]
            rsz::repair_net_cmd [get_nets -of_objects [sta::find_pin $driver]] [sta::distance_ui_sta $eco_wire_length] \
                $wire_slew_margin 0
            set added [expr {[llength [$block getInsts]] - $before}]
            incr wire_nets
            incr wire_buffers $added
            puts "eco: pass $pass, the net of $driver with $delay ps of wire on a path that misses setup, $added buffers"
        }
        if {!$found} {
            break
        }
    }
    puts "eco: $wire_nets long-wire nets, $wire_buffers buffers"
    report_repair_state "wire repeaters"

    # Hold by slower threshold voltages on the data path
    # Each cell from the endpoint back to the launching register is tried at the slower threshold voltages, nearest
    # first, until the endpoint holds its margin. A swap stays only if it raises the endpoint's hold slack, leaves
    # the worst setup slack at or above zero (or where it was, if below), and adds no slew violation.
    proc data_path_cells {path_end} {
        set path [$path_end path]
        set start [get_full_name [[$path start_path] pin]]
        set cells {}
        foreach pin [$path pins] {
            if {[get_full_name $pin] eq $start} {
                break
            }
            if {[get_property $pin direction] eq "output"} {
                lappend cells [get_cells -of_objects $pin]
            }
        }
        return $cells
    }
    proc hold_by_threshold_voltage {margin} {
        set setup_floor [expr {min(0.0, [worst_slack -max])}]
        set slews [sta::max_slew_violation_count]
        set swaps 0
        set path_ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 \
            -endpoint_path_count 1 -sort_by_slack]
        set endpoints {}
        foreach path_end $path_ends {
            lappend endpoints [get_full_name [[$path_end path] pin]] [data_path_cells $path_end]
        }
        foreach {endpoint cells} $endpoints {
            set pin [get_pins $endpoint]
            foreach cell $cells {
                set slack [get_property $pin slack_min]
                if {$slack >= $margin} {
                    break
                }
                set master [get_property $cell ref_name]
                set voltage [threshold_voltage_of $master]
                if {![llength $voltage]} {
                    continue
                }
                lassign $voltage base vt
                foreach slower [dict get {SL {L R} L R R {}} $vt] {
                    if {![llength [get_lib_cells -quiet $base$slower]]} {
                        continue
                    }
                    set previous [get_property $cell ref_name]
                    replace_cell $cell $base$slower
                    if {[get_property $pin slack_min] > $slack && [worst_slack -max] >= $setup_floor
                        && [sta::max_slew_violation_count] <= $slews} {
                        set slack [get_property $pin slack_min]
                        incr swaps
                    } else {
                        replace_cell $cell $previous
                        break
                    }
                }
            }
        }
        puts "eco: [llength [dict keys $endpoints]] hold endpoints under $margin ps, $swaps threshold-voltage swaps"
    }
    hold_by_threshold_voltage $hold_margin
    report_repair_state "hold swaps"

    # Repair with new and resized cells, only where slack is still negative
    # These cells need routes, and the detailed router on a routed block of this size sweeps the whole of it in
    # each of its passes, so this is the last resort.
    if {[worst_slack -max] < 0} {
        repair_timing -setup -repair_tns 0 -max_iterations 300 -max_utilization 90
    }
    # Hold is repaired to a small margin, since the new nets' routes differ from their placement estimate: on the top
    # routed on the freeze outline, +0.1 ps before routing read -0.7 ps after it (r18).
    set eco_hold_margin 3
    if {[worst_slack -min] < 0} {
        repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 90
    }
    report_repair_state repaired

    # New and resized cells legalized around the others
    # A cell swapped to another threshold voltage keeps its footprint and pins, so it stays in place with its wires.
    proc footprint_of {master} {
        regsub {_(L|R|SL)$} $master {} footprint
        return $footprint
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [footprint_of [lindex [dict get $cells_before $name] 0]] eq [footprint_of [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The held wires go back to their nets; a net that the repair removed takes its wire with it.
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
    puts "eco: [dict size $held_wires] wires put back, $orphaned of them destroyed with their removed nets"

    # Changed cells and nets
    set changed_cells {}
    set added 0
    set resized 0
    set swapped 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            dict set changed_cells $name 1
            incr added
            continue
        }
        lassign [dict get $cells_before $name] master x y
        set new_master [[$inst getMaster] getName]
        if {[footprint_of $master] ne [footprint_of $new_master]} {
            dict set changed_cells $name 1
            incr resized
        } elseif {$master ne $new_master} {
            incr swapped
        }
        if {[list $x $y] ne [$inst getLocation]} {
            dict set changed_cells $name 1
            incr moved
        }
    }
    set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
    set changed_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [connection_of $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set changed 1
            }
        }
        if {$changed} {
            dict set changed_nets $net 1
        }
    }

    # Global routes of the changed nets
    # The global router takes the wires off every net that the repair touched, threshold-voltage swaps and undone
    # moves included, so the wires of unchanged nets are detached while it works.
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
    # Global routing may leave overflow at the new cells, which sit among rows that are full already: the B stepping's
    # 42 repeaters on the r20 partition stopped it there (GRT-0232). The detailed router takes the guides as they are.
    global_route -end_incremental -allow_congestion \
        -congestion_report_file [stage_file reports/congestion_5_3_eco.rpt]
    dict for {net wire} $detached {
        $wire attach $net
    }

    # Every net left without a wire is routed, not only the changed ones, so that a net that loses its wire in
    # a way not foreseen above is routed too, and counted.
    set unrouted 0
    set lost 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            incr unrouted
            incr lost [expr {![dict exists $changed_nets $net]}]
        }
    }
    puts "eco: $added cells added, $removed removed, $resized resized, $swapped swapped in threshold voltage, $moved moved"
    puts "eco: $unrouted nets to route, $lost of them unchanged nets that lost their wires"

    # Detailed routes of the changed nets
    # The router keeps the other nets' wires and works only where a changed net or a violation lies. On a routed block
    # read back from its database it marks spacing between the clock root nets, whose rule from the tree builder
    # doubles their spacing, and rails or other nets, and each of its passes sweeps the whole block without clearing
    # them: on the top, 2 passes for 19 new nets left 104 markers, 92 of them such spacing on clock root nets and 3
    # shorts on the new nets, and a third pass had cleared 1 when stopped 12 minutes in; on the r20 partition the
    # first pass for 5 new nets ended with 1,011 markers spread over the block. Sign-off's rule deck holds these nets
    # to the LEF's spacing, so the rule is taken off them for this route; their wires stay as they are.
    set ndr_nets 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ndr_nets
        }
    }
    puts "eco: $ndr_nets nets taken off their non-default rule for the router"
    set eco_route_passes 6
    if {$unrouted} {
        detailed_route -output_drc [stage_file reports/drc_5_3_eco.rpt] -verbose 1 -drc_report_iter_step 1 \
            -droute_end_iter $eco_route_passes
        puts "eco: [drt::detailed_route_num_drvs] router markers after the last pass (passes 0 to $eco_route_passes),\
            see [stage_file reports/drc_5_3_eco.rpt]"
    }
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets"
    }
    global_connect
    save_stage 5_3_eco

    # Timing after the repair
    extract_scenes [stage_file 5_3_eco.spef]
    report_repair_state routed
    set spef [stage_file 5_3_eco.spef]
    if {[sta::max_slew_violation_count] == 0 && [worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
        break
    }
}
set report_stage 5_3_eco
source [file join $flow_root scripts report_clocks.tcl]
