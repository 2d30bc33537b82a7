# Setup timing, cell counts and Vt shares of the loaded stage

set report [stage_file reports/timing_$corner.rpt]
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set block [ord::get_db_block]
set counts [dict create cells 0 LVT 0 RVT 0 SLVT 0 scan 0]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    dict incr counts cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    switch -regexp -- [$master getName] {
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
    }
    if {[regexp {^SDFH} [$master getName]]} {
        dict incr counts scan
    }
}
set summary [format "summary: wns %.1f ps, tns %.1f ps, cells %d (scan flops %d), area %.1f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [dict get $counts cells] [dict get $counts scan] $area \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] \
    [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
puts $summary
set channel [open $report a]
puts $channel $summary
close $channel
