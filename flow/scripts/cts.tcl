# Clock tree, macro clock branch, setup and hold repair

source [file join [file dirname [info script]] load.tcl]

# Slow and fast corners
set slow_libraries {}
foreach library [get_libs *] {
    lappend slow_libraries [get_name $library]
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
        read_liberty [lindex [lsort $files] 0]
    }
}
set fast_libraries {}
foreach library [get_libs *] {
    if {[get_name $library] ni $slow_libraries} {
        lappend fast_libraries [get_name $library]
    }
}
define_scene slow -mode default -liberty $slow_libraries
define_scene fast -mode default -liberty [concat $fast_libraries $macro_masters]

load_stage 3_2_detail_place
set block [ord::get_db_block]
set sdc [file join $flow_root sdc $level.sdc]
estimate_parasitics -placement

# Macro clock pins off the register tree
# The tree builder would give the macros a branch of their own, balanced to the registers. They get an early branch below instead.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm $macro_clock_pin]
        lappend macro_clock_pins $pin
        $pin disconnect
    }
}

# Register tree, clock gates included
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# Early macro branch
# A root buffer under the clock pin drives one buffer at the middle of each macro column, so the macros see the edge
# about two buffers after the port, ahead of the register tree.
set clock_net [$block findNet $clock_port]
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set buffer_master [[ord::get_db] findMaster $macro_branch_buffer]
set branch_root [odb::dbInst_create $block $buffer_master clock_macro_root]
$branch_root setLocation [$port_box xMin] [expr {[$port_box yMin] - [ord::microns_to_dbu $macro_branch_root_depth]}]
$branch_root setPlacementStatus PLACED
[$branch_root findITerm A] connect $clock_net
set branch_net [odb::dbNet_create $block clock_macro_trunk]
$branch_net setSigType CLOCK
[$branch_root findITerm Y] connect $branch_net

foreach side {west east} {
    set column_pins {}
    foreach pin $macro_clock_pins {
        set x [[$pin getBBox] xCenter]
        set y [[$pin getBBox] yCenter]
        if {($side eq "west") == ($x < [$port_box xMin])} {
            lappend column_pins [list $pin $x $y]
        }
    }
    set x_sum 0
    set y_sum 0
    foreach entry $column_pins {
        set x_sum [expr {$x_sum + [lindex $entry 1]}]
        set y_sum [expr {$y_sum + [lindex $entry 2]}]
    }
    set count [llength $column_pins]
    set buffer [odb::dbInst_create $block $buffer_master clock_macro_$side]
    $buffer setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $branch_net
    set column_net [odb::dbNet_create $block clock_macro_$side]
    $column_net setSigType CLOCK
    [$buffer findITerm Y] connect $column_net
    foreach entry $column_pins {
        [lindex $entry 0] connect $column_net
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

# Setup at the slow corner
repair_timing -setup -repair_tns 100 -max_utilization 90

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
