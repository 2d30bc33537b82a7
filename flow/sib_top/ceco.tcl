# C stepping of the top: the NODATA register and spare cells on the B stepping's routed database

source [file join [file dirname [info script]] .. scripts load.tcl]
source [file join $flow_root scripts corners.tcl]
source [file join $flow_root scripts ceco_spares.tcl]
source [file join $flow_root scripts ceco_route.tcl]
set ::clock_tree_built 1

# Synthesis of the C RTL
# Sign-off proves the ECO netlist against this synthesis, so it runs with the flow's own settings into this build.
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
set threads 4
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set synth_args {}
if {[info exists ::env(FLOW_SYNTH_ARGS)]} {
    set synth_args [split [string trim $::env(FLOW_SYNTH_ARGS)]]
}
set synth_log [stage_file logs/ceco_synth.log]
if {[catch {exec make -C $flow_home DESIGN_CONFIG=[file join $flow_root $level ceco_config.mk] \
        WORK_HOME=[file join $build orfs] NUM_CORES=$threads {*}$synth_args synth >& $synth_log}]} {
    error "ceco: synthesis of the C RTL failed, see $synth_log"
}

load_stage ceco_start
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]

# Spares are denser in the front end, the channels and the normalizer: the core's width between and beside the
# partitions.
set core [$block getCoreArea]
set edges [list [$core xMin] [$core xMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_partition_master} {
        lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
set dense_regions {}
foreach {west east} [lsort -integer $edges] {
    lappend dense_regions [list [ord::dbu_to_microns $west] [ord::dbu_to_microns [$core yMin]] \
        [ord::dbu_to_microns $east] [ord::dbu_to_microns [$core yMax]]]
}

# Edits, legalized around the cells in place, and their nets routed
route_edits {
    source [file join $flow_root $level ceco_nodata.tcl]
    place_spare_clusters 0.01 25 $dense_regions
}
check_placement -verbose
global_connect
save_stage 5_2_route

# Parasitics for the repair rounds
extract_scenes [stage_file 5_2_route.spef]
set worst 0.0
foreach copy [signal_nets [[[register u_registers.table_nodata] findITerm QN] getNet]] {
    sta::redirect_string_begin
    report_check_types -max_slew -verbose -max_count 1000 -net [get_nets [[lindex $copy 0] getName]]
    set text [sta::redirect_string_end]
    foreach {-> slew} [regexp -all -inline {\nslew\s+([-0-9.]+)} $text] {
        set worst [expr {max($worst, $slew)}]
    }
}
puts [format "ceco: select bit table_nodata, worst transition %.1f ps on the extraction" $worst]
set report_stage 5_2_route
source [file join $flow_root scripts report_clocks.tcl]

