# Detailed placement with setup repair at the slow corner

source [file join [file dirname [info script]] load.tcl]
load_stage 3_1_global_place

detailed_placement
estimate_parasitics -placement

# Setup repair on every violating endpoint, or on the share that FLOW_REPAIR_TNS gives where a far miss would take hours.
# FLOW_QUICK=1 leaves it out, for a gate that needs a legal placement and no quality.
set repair_tns 100
if {[info exists ::env(FLOW_REPAIR_TNS)]} {
    set repair_tns $::env(FLOW_REPAIR_TNS)
}
if {![info exists ::env(FLOW_QUICK)] || !$::env(FLOW_QUICK)} {
    repair_timing -setup -repair_tns $repair_tns -max_utilization 90
    detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
global_connect
save_stage 3_2_detail_place
source [file join $flow_root scripts report_timing.tcl]
