# Scan chains stitched by location, after global placement

# Each clock's flops are split into bands, one band a chain, and the walk depends on where the chain's ports are.
# north_south: bands side by side from west to east, each walked from the north edge to the south edge row by row.
# west_and_back: bands stacked from north to south, each walked east along its upper half and back west along its
# lower half, so that both ends of every chain lie near the west end of the die.
# Chains invert at every stage, because SDFH has only QN.
proc stitch_chains {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
    dict for {clock ports} $::scan_chains {
        set chain_count [expr {[llength $ports] / 2}]

        # Flops of this clock
        set flops {}
        foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
            set inst [sta::sta_to_db_inst $register]
            if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
                lassign [$inst getLocation] x y
                lappend flops [list $inst $x $y]
            }
        }
        if {$::scan_walk eq "north_south"} {
            set flops [lsort -integer -index 1 $flops]
        } else {
            set flops [lsort -integer -decreasing -index 2 $flops]
        }
        set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
            if {$::scan_walk eq "north_south"} {
                set order [serpentine $band 2 1 1]
            } else {
                set half [expr {[llength $band] / 2}]
                set outward [serpentine [lrange $band 0 [expr {$half - 1}]] 1 2 0]
                set homeward [lreverse [serpentine [lrange $band $half end] 1 2 0]]
                set order [concat $outward $homeward]
            }
            set order [keep_chain_end $order]

            # Links
            lassign [lrange $ports [expr {2 * $chain}] [expr {2 * $chain + 1}]] in_port out_port
            set previous [port_net $block $in_port]
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                set previous [output_net $block $inst]
            }

            # Output buffer to the scan-out port
            # Synthesis ties all scan-out ports to one constant net, so each port is moved to a net of its own.
            set out_bterm [$block findBTerm $out_port]
            set tied_net [$out_bterm getNet]
            $out_bterm disconnect
            set out_name [string trim [regsub -all {\W+} $out_port _] _]
            set out_net [odb::dbNet_create $block ${out_name}_chain]
            $out_bterm connect $out_net
            if {$tied_net ne "NULL" && ![llength [$tied_net getBTerms]] && ![net_has_loads $tied_net]} {
                foreach iterm [$tied_net getITerms] {
                    set driver [$iterm getInst]
                    $iterm disconnect
                    remove_if_unloaded $driver
                }
                odb::dbNet_destroy $tied_net
            } elseif {$tied_net ne "NULL" && [$tied_net getName] eq $out_port} {
                # remove_buffers can leave the constant's other loads on the port's old net. That net must not keep
                # the port's name, or the written netlist joins it to the port again and the port gets two drivers.
                if {![$tied_net rename ${out_name}_constant]} {
                    error "scan: cannot rename net $out_port"
                }
            }
            set buffer [odb::dbInst_create $block $buffer_master ${out_name}_buffer]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $out_net
            lassign [[lindex $order end] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts "scan: chain $in_port to $out_port on $clock, [llength $order] flops"
        }
    }
}

# Flops {inst x y} in lanes 2.16 um wide across the coordinate at index lane, the lanes in order (from high values when
# descending), each lane walked along index along, in alternate directions
proc serpentine {flops lane along descending} {
    set pitch [ord::microns_to_dbu 2.16]
    set lanes {}
    foreach flop $flops {
        dict lappend lanes [expr {[lindex $flop $lane] / $pitch}] $flop
    }
    set keys [lsort -integer [dict keys $lanes]]
    if {$descending} {
        set keys [lreverse $keys]
    }
    set order {}
    set reverse 0
    foreach key $keys {
        set members [lsort -integer -index $along [dict get $lanes $key]]
        if {$reverse} {
            set members [lreverse $members]
        }
        foreach flop $members {
            lappend order [lindex $flop 0]
        }
        set reverse [expr {!$reverse}]
    }
    return $order
}

# A synchronizer's first stage never ends a chain: the last flop that matches no exclusion is moved to the end.
# Swapping only the last two left the top's register-port chain on a first stage where two of them came last (r26).
proc keep_chain_end {order} {
    if {![llength $order]} {
        return $order
    }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $order $index]
        set excluded 0
        foreach pattern $::scan_chain_end_exclude {
            if {[string match $pattern [$flop getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            return [concat [lreplace $order $index $index] [list $flop]]
        }
    }
    error "scan: every flop of a chain is excluded from its end"
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

proc net_has_loads {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

proc remove_if_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return
        }
    }
    odb::dbInst_destroy $inst
}
