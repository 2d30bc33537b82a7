# C stepping of the partition: spare cells on the B stepping's routed database

source [file join [file dirname [info script]] .. scripts load.tcl]
source [file join $flow_root scripts corners.tcl]
source [file join $flow_root scripts ceco_spares.tcl]
source [file join $flow_root scripts ceco_route.tcl]
set ::clock_tree_built 1
load_stage ceco_start
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Spares
route_edits {
    place_spare_clusters 0.01 25
}
check_placement -verbose
global_connect
save_stage 5_2_route

# Parasitics for the repair rounds
extract_scenes [stage_file 5_2_route.spef]
set report_stage 5_2_route
source [file join $flow_root scripts report_clocks.tcl]
