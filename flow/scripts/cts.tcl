# Clock tree, macro clock branch, setup and hold repair

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_root scripts corners.tcl]

load_stage 3_2_detail_place
set block [ord::get_db_block]
set sdc [file join $flow_root sdc $level.sdc]
estimate_parasitics -placement

# Gates of large clock domains
# ICGx1 cannot drive the wire to the root of a large gated tree within the transition limit, so a gate with more
# than 64 sinks becomes an ICGx4.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 65} {
            $inst swapMaster $strong_gate
        }
    }
}

# Memory clock pins off the register tree
# The tree builder would put a partition's memories on a macro tree of their own, balanced to the registers. They
# get an early branch of their own instead, built below once the register tree stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $memory_clock_pins $master]} {
        foreach pin_name [dict get $memory_clock_pins $master] {
            set pin [$inst findITerm $pin_name]
            lappend macro_clock_pins $pin
            $pin disconnect
        }
    }
}

# Register tree, clock gates and hardened partitions included
# A level with a tree script of its own (cts_tree.tcl) builds its trunk there and leaves the tree builder the leaves.
set tree_script [file join $flow_root $level cts_tree.tcl]
if {[file exists $tree_script]} {
    source $tree_script
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable

    # Long tree nets split without adding stages, and the port's net to the root repeated once (cts_split.tcl)
    source [file join $flow_root scripts cts_split.tcl]
    split_tree_nets 20
    root_repeater $clock_port [lindex $clock_buffers 0]
}
set_propagated_clock [all_clocks]
if {[llength $macro_clock_pins]} {
    source [file join $flow_root scripts macro_branch.tcl]
}

# Clock port buffers
# A small cell outside drives each clock port, so the port gets one strong buffer, which drives the tree's first stage.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port_name [get_full_name $source]
        set port_net [[$block findBTerm $port_name] getNet]
        set port_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clock_port_buffer_$port_name]
        set inward [expr {[$port_box yMin] > [[$block getCoreArea] yMax] ? -1 : 1}]
        $buffer setLocation [$port_box xMin] [expr {[$port_box yMin] + $inward * [ord::microns_to_dbu 2.0]}]
        $buffer setPlacementStatus PLACED
        set tree_net [odb::dbNet_create $block ${port_name}_tree]
        $tree_net setSigType CLOCK
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $tree_net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $tree_net
    }
}
global_connect
detailed_placement

# Constraints again, with port budgets against the built tree
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup at the slow corner, on the worst half of the failing endpoints
# The global-route stage repairs the rest on better parasitics, and a full repair here took 54 minutes (r10).
repair_timing -setup -repair_tns 50 -max_utilization 90

# Hold, with margin for the stepping's larger uncertainty and for flat timing at the top
set cells_before_hold {}
foreach inst [$block getInsts] {
    dict set cells_before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 90
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Hold buffer count and area share
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $cells_before_hold [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set hold_summary [format "hold buffers: %d, %.1f um2, %.2f%% of cell area %.1f um2" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

global_connect
save_stage 4_1_cts
write_sdc [stage_file 4_1_cts.sdc]

set report_stage 4_1_cts
source [file join $flow_root scripts report_clocks.tcl]
puts $hold_summary
set channel [open [stage_file reports/clock_4_1_cts.rpt] a]
puts $channel $hold_summary
close $channel
