# sib_top layout settings shared by the stages and the floorplan check

set design sib_top
set macro_masters {fakeregfile_128x64 fakeram7_256x32 sib_part}
set part_build [file join $project_root build flow sib_part]
if {[info exists ::env(PART_BUILD)]} {
    set part_build [file normalize $::env(PART_BUILD)]
}

proc macro_liberty {macro corner} {
    if {$macro eq "sib_part"} {
        return [file join $::part_build sib_part_$corner.lib]
    }
    # The memory macros have a typical view only, which serves every corner.
    return $::lib_dir/$macro.lib
}

# Outline
set row_site asap7sc7p5t
set core_margin 2.16
# North and south strips from the die edge to the partition row, and the channels between partitions.
# Positions step in 0.432 um, a common multiple of the site and the M3 and M5 pitches, so that partition pins stay on track.
set strip_height 12.0
set channel_width 11.664
set front_end_width 30.24
set normalizer_width 40.176
set macro_halo_x 2.16
set macro_halo_y 1.08
set memory_setback 4.32

# Pins and routing
set clock_port clk_core
set pin_layers {M3 M4 M5 M6}
set min_routing_layer M2
set max_routing_layer M7
# The top has no supply pins: it is fed at bump points on M9.
set supply_pin_layer ""

# Placement
set place_density 0.62
# Repair may use SLVT where it pays, and the share stays well under the 28% cap for the B stepping.
set allow_slvt 1
if {[info exists ::env(FLOW_SLVT)]} {
    set allow_slvt $::env(FLOW_SLVT)
}

# Scan: chains 0 to 3 hold the top's own flops, with the register port's clock on a chain of its own
set scan_enable_port scan_en
set scan_chains {
    clk_core {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]}
    clk_cfg {scan_in[3] scan_out[3]}
}
set scan_chain_end_exclude {*first_stage*}
set scan_walk west_and_back

# Data transitions are repaired to about 100 ps against the 150 ps limit, so that the B stepping's 110 ps is mostly met.
set data_slew_margin 33

# Clock tree
# cts_tree.tcl builds the trunks, taps and delay chains; the tree builder adds only the leaf trees.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
# Trunk repeaters stand at most clock_trunk_spacing (um) apart: 100 um of clock wire read up to 116 ps at SS on the
# r24 extraction, over the B stepping's 110 ps.
set clock_trunk_spacing 70
# Memory clock pins of one column within memory_group_span (um) share a buffer of the memory branch.
set memory_group_span 60
set clock_partition_master sib_part
# The memories get early branches of their own from cts_tree.tcl, so cts.tcl leaves their clock pins alone.
set memory_clock_pins {}
set hold_margin 10

# Leaves
# Sinks of one band under one tap further apart than clock_leaf_gap (um) get leaf trees of their own. A register
# whose clock pin transition at SS on placement wires is over clock_sink_slew (ps, about 46 ps at typical against
# the limit of 60) gets a buffer of its own.
set clock_leaf_gap 40
set clock_sink_slew 55

# Balance
# Delay chains of clock_delay_buffer, a stage first taken as clock_delay_estimate (ps) and then measured
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_estimate {slow 24.0 fast 14.0}
# Hold slack at the top memories' inputs, with no hold buffer, that sizes their early branches (ps)
set memory_hold_low 15
set memory_hold_high 35

# Global route
# Repeater trees from one side of a partition to the other are rebuilt on their global routes.
set rebuffer_across_masters {sib_part}
