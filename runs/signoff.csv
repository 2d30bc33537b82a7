name,figure,value
sib_part,cell_area_um2,7936.46
sib_part,core_area_um2,19170
sib_part,die_area_um2,19935.2
sib_part,excepted_endpoints,0
sib_part,exceptions,4
sib_part,hold_slack_ns,0.008519
sib_part,period_ns,0.952
sib_part,power_mw,45.9624
sib_part,setup_slack_ns,0.002197
sib_part,synth_cells,46368
sib_part,timed_endpoints,28391
sib_part,wire_length_um,439204
sib_part_eco,cell_area_um2,7944.54
sib_part_eco,core_area_um2,19170
sib_part_eco,die_area_um2,19935.2
sib_part_eco,excepted_endpoints,0
sib_part_eco,exceptions,4
sib_part_eco,hold_slack_ns,0.004182
sib_part_eco,moved_cells_pct,0
sib_part_eco,period_ns,0.952
sib_part_eco,power_mw,45.9691
sib_part_eco,setup_slack_ns,0.001769
sib_part_eco,synth_cells,46368
sib_part_eco,timed_endpoints,28391
sib_part_eco,wire_length_um,439511
sib_top,bench_dropped_dwells,0
sib_top,bench_dwells_per_cycle,4
sib_top,bench_readout_gap_cycles,0
sib_top,bench_readout_latency_cycles,12
sib_top,bench_trajectory_dwells,160000
sib_top,cell_area_um2,5975.04
sib_top,core_area_um2,110427
sib_top,die_area_um2,113624
sib_top,die_aspect_ratio,2.04562
sib_top,excepted_endpoints,332
sib_top,exceptions,10
sib_top,hold_slack_ns,0.003835
sib_top,max_delays_ns,0.952
sib_top,period_ns,0.952
sib_top,power_mw,238.102
sib_top,setup_slack_ns,0.006998
sib_top,synth_cells,32995
sib_top,timed_endpoints,28371
sib_top,wire_length_um,370649
sib_top_eco,bench_dropped_dwells,0
sib_top_eco,bench_dwells_per_cycle,4
sib_top_eco,bench_readout_gap_cycles,0
sib_top_eco,bench_readout_latency_cycles,12
sib_top_eco,bench_trajectory_dwells,160000
sib_top_eco,cell_area_um2,5985.6
sib_top_eco,core_area_um2,110427
sib_top_eco,die_area_um2,113624
sib_top_eco,die_aspect_ratio,2.04562
sib_top_eco,excepted_endpoints,332
sib_top_eco,exceptions,10
sib_top_eco,hold_slack_ns,0.002962
sib_top_eco,max_delays_ns,0.952
sib_top_eco,moved_cells_pct,0
sib_top_eco,period_ns,0.952
sib_top_eco,power_mw,238.697
sib_top_eco,setup_slack_ns,0.005366
sib_top_eco,synth_cells,32995
sib_top_eco,timed_endpoints,28371
sib_top_eco,wire_length_um,370530
