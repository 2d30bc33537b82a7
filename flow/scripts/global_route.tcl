# Global routing and timing on its parasitics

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

set ::clock_tree_built 1
load_stage 4_1_cts
set_propagated_clock [all_clocks]

# Routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file [stage_file reports/congestion_5_1_global_route.rpt] -verbose

estimate_parasitics -global_routing
save_stage 5_1_global_route

set report_stage 5_1_global_route
source [file join $flow_root scripts report_clocks.tcl]
