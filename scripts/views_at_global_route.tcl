# A partition's views from its global-route stage, on that stage's own parasitic estimate, so that a top can be
# built while the partition is still being routed. Run once a corner, each in a session of its own:
#   FLOW_LEVEL=sib_part FLOW_BUILD=DIR FLOW_CORNER=slow openroad -exit -no_init scripts/views_at_global_route.tcl
# DIR holds a copy of the partition's 5_1_global_route.odb. The views stage writes the views again from the final
# layout; these are for trial runs of the top only. On r19 the global-route estimate put the mean register latency
# 2 ps from the routed and extracted figure, where the placement estimate of the tree stage put it 40 ps short.

source [file join [file dirname [info script]] .. flow scripts load.tcl]
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
set scan_timing view
load_stage 5_1_global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.2
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
global_route
estimate_parasitics -global_routing
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [stage_file $design.lef]
}
write_timing_model -library_name ${design}_$corner -cell_name $design [stage_file ${design}_$corner.lib]
