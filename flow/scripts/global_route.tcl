# Global routing, with repair on its parasitics

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_root scripts corners.tcl]
set ::clock_tree_built 1
load_stage 4_1_cts
set_propagated_clock [all_clocks]

# Repeater trees across partitions
# A signal can cross a partition only in the strips beside it, but placement buffers it along a straight line over
# the partition, and legalization leaves those repeaters in the channels at mid height. The routes then ran to a
# strip and back at every repeater, twice the estimated wire, so these trees are removed here and repair_design
# buffers each net again along its route. Trees driven from a port buffer are left alone, since case analysis holds
# the test inputs and repair would not rebuild them.
proc repeater {inst} {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        return 0
    }
    return [expr {![regexp {^(input|output|port_buffer|clock|clk)} [$inst getName]]}]
}

if {[info exists rebuffer_across_masters]} {
    set block [ord::get_db_block]
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $rebuffer_across_masters} {
            lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    set removed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![repeater [$iterm getInst]]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1 || [llength [$net getBTerms]] ||
            [regexp {^(input|port_buffer)} [[[lindex $drivers 0] getInst] getName]]} {
            continue
        }

        # The partitions stand in one row, so a tree spans one when its pins lie west and east of it.
        set x_positions [list [[[lindex $drivers 0] getBBox] xCenter]]
        set tree {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![repeater $inst]} {
                    lappend x_positions [[$iterm getBBox] xCenter]
                    continue
                }
                lappend tree $inst
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
            foreach bterm [$current getBTerms] {
                lappend x_positions [[$bterm getBBox] xCenter]
            }
        }
        set west [tcl::mathfunc::min {*}$x_positions]
        set east [tcl::mathfunc::max {*}$x_positions]
        foreach span $spans {
            if {[llength $tree] && $west < [lindex $span 0] && $east > [lindex $span 1]} {
                foreach inst $tree {
                    lappend removed [$inst getName]
                }
                break
            }
        }
    }
    # remove_buffers without arguments would remove every buffer.
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
}

# Routing
# M2 and M3 get less global-route capacity than the layers above, so that the detailed router finds room for
# M2's end-of-line keep-outs, which took most of the first partition route (r12).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.2
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
global_route -congestion_report_file [stage_file reports/congestion_5_1_global_route.rpt] -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Transition, capacitance and fanout
# repair_design and repair_timing route their own changes. Run inside a global_route -start_incremental block,
# repair_timing stopped the top with GRT-0228 (edge usage 65535), so only the legalization is inside one.
repair_design -slew_margin $data_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [stage_file reports/congestion_5_1_repair_design.rpt]

# Setup, then hold with a margin for routing, larger than the tree stage's
# On this stage's estimate, +8.7 ps of hold at FF read -4.3 ps once the partition was routed and extracted (r19),
# and flat timing at the top reads a block's own hold a few picoseconds lower still. Hold is repaired to 20 ps here
# so that the routed block holds without the ECO's buffers, whose routing swept the whole block in every pass.
set routed_hold_margin 20
# Global-route parasitics read within a few picoseconds of the extracted partition (r12), where the placement
# estimate read 45 ps long, so the last setup repair before routing is made here.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_utilization 90
repair_timing -hold -hold_margin $routed_hold_margin -max_utilization 90
detailed_placement

# Fresh routes, then a second repair
# After the first timing repair an incremental route ended with congestion on the top (GRT-0116), so every net is
# routed again. Long nets then take other layers, which moved the top's worst slack by up to 60 ps and left
# transitions up to 270 ps, and a second repair on these routes takes that back. Its setup repair skips buffer
# removal, which left transitions up to 320 ps on the top.
global_route -congestion_report_file [stage_file reports/congestion_5_1_repair_timing.rpt] -verbose
estimate_parasitics -global_routing
repair_design -slew_margin $data_slew_margin
repair_timing -setup -repair_tns 100 -max_utilization 90 -skip_buffer_removal
repair_timing -hold -hold_margin $routed_hold_margin -max_utilization 90
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [stage_file reports/congestion_5_1_second_repair.rpt]
check_placement -verbose

estimate_parasitics -global_routing
global_connect
save_stage 5_1_global_route

set report_stage 5_1_global_route
source [file join $flow_root scripts report_clocks.tcl]
