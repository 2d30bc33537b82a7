# sib_top clock tree: trunks along the north strip, a tap over each column and channel, leaf trees below the taps

proc value_or {dictionary key default} {
    if {[dict exists $dictionary {*}$key]} {
        return [dict get $dictionary {*}$key]
    }
    return $default
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Buffer at x, y on input_net, driving a new clock net of the given name
proc clock_buffer {name master x y input_net} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_buffer]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Buffers from a source at from along one axis to every stop, one chain to each side, repeated every
# clock_trunk_spacing; returns the net driven at each stop
proc build_trunk {name source_net axis fixed from stops} {
    set spacing [dbu $::clock_trunk_spacing]
    set nodes {}
    set lower [lsort -integer -decreasing -unique [lmap stop $stops {if {$stop >= $from} continue; set stop}]]
    set upper [lsort -integer -increasing -unique [lmap stop $stops {if {$stop < $from} continue; set stop}]]
    foreach side {lower upper} direction {-1 1} {
        set net $source_net
        set position $from
        set index 0
        foreach stop [set $side] {
            while {abs($stop - $position) > $spacing} {
                set position [expr {$position + $direction * $spacing}]
                set location [expr {$axis eq "x" ? [list $position $fixed] : [list $fixed $position]}]
                set net [clock_buffer ${name}_${side}_$index $::clock_trunk_buffer {*}$location $net]
                incr index
            }
            set location [expr {$axis eq "x" ? [list $stop $fixed] : [list $fixed $stop]}]
            set net [clock_buffer ${name}_${side}_$index $::clock_trunk_buffer {*}$location $net]
            incr index
            set position $stop
            dict set nodes $stop $net
        }
    }
    return $nodes
}

proc nearest_tap {x} {
    set best 0
    foreach tap_x $::tap_xs index [lsearch -all $::tap_xs *] {
        if {abs($tap_x - $x) < abs([lindex $::tap_xs $best] - $x)} {
            set best $index
        }
    }
    return $best
}

proc band {y} {
    if {$y > $::north_strip_bottom} {
        return north
    } elseif {$y < $::south_strip_top} {
        return south
    }
    return body
}

# Sinks in groups with no gap wider than clock_leaf_gap inside, first along y, then along x
proc split_by_gaps {iterms} {
    set groups [list $iterms]
    foreach axis {yCenter xCenter} {
        set split {}
        foreach group $groups {
            set current {}
            set last {}
            foreach entry [lsort -integer -index 0 [lmap iterm $group {list [[$iterm getBBox] $axis] $iterm}]] {
                lassign $entry position iterm
                if {$last ne {} && $position - $last > [dbu $::clock_leaf_gap]} {
                    lappend split $current
                    set current {}
                }
                lappend current $iterm
                set last $position
            }
            lappend split $current
        }
        set groups $split
    }
    return $groups
}

# Delay buffers ahead of an input pin, added or taken off at the pin's end of the chain
proc set_delay {name count} {
    set iterm [dict get $::delay_inputs $name]
    set present [value_or $::delay_counts $name 0]
    set x [[$iterm getBBox] xMin]
    set y [[$iterm getBBox] yMax]
    for {set index $present} {$index < $count} {incr index} {
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect [clock_buffer ${name}_delay_$index $::clock_delay_buffer $x [expr {$y + ($index + 1) * [dbu 0.27]}] $net]
    }
    for {set index [expr {$present - 1}]} {$index >= $count} {incr index -1} {
        set buffer [$::block findInst ${name}_delay_${index}_buffer]
        set net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm Y] getNet]
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        $iterm connect $net
    }
    dict set ::delay_counts $name $count
}

# Mean register latency of each leaf, and each partition's pin arrival plus its view's latency, in ps by scene
proc measure_branches {} {
    estimate_parasitics -placement
    set sums {}
    dict for {pin scenes} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $::clock_port] {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {![dict exists $::sink_leaf $name]} {
            continue
        }
        set leaf [dict get $::sink_leaf $name]
        dict for {scene seconds} $scenes {
            dict set sums $leaf $scene [expr {[value_or $sums [list $leaf $scene] 0.0] + 1e12 * $seconds}]
        }
        dict set sums $leaf count [expr {[value_or $sums [list $leaf count] 0] + 1}]
    }
    set found {}
    dict for {leaf values} $sums {
        foreach scene {slow fast} {
            dict set found $leaf $scene [expr {[dict get $values $scene] / [dict get $values count]}]
        }
    }
    dict for {name iterm} $::partition_pins {
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $::clock_port]
        foreach scene {slow fast} {
            dict set found clock_$name $scene [expr {1e12 * [dict get $arrival $scene] + [dict get $::partition_latency $scene]}]
        }
    }
    return $found
}

# Partitions, columns and channels
# A tap stands over the middle of the front end column, of each channel and of the normalizer column.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_partition_master} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set core [$block getCoreArea]
set gap_edges [list [$core xMin]]
set north_strip_bottom [$core yMin]
set south_strip_top [$core yMax]
foreach partition $partitions {
    set box [$partition getBBox]
    lappend gap_edges [$box xMin] [$box xMax]
    set north_strip_bottom [expr {max($north_strip_bottom, [$box yMax])}]
    set south_strip_top [expr {min($south_strip_top, [$box yMin])}]
}
lappend gap_edges [$core xMax]
set tap_xs {}
set tap_names {}
foreach {west east} $gap_edges {
    lappend tap_xs [expr {($west + $east) / 2}]
    lappend tap_names channel_[expr {[llength $tap_names] - 1}]
}
lset tap_names 0 column_west
lset tap_names end column_east
puts "clock tree: taps [join [lmap name $tap_names x $tap_xs {format "%s at %.1f um" $name [ord::dbu_to_microns $x]}] {, }]"

# Rows of the trunks in the north strip, and of the leaf bands
set strip_middle [expr {($north_strip_bottom + [$core yMax]) / 2}]
set early_y [expr {$strip_middle + [dbu 2.16]}]
set late_y [expr {$strip_middle - [dbu 2.16]}]
set gated_y [expr {$late_y - [dbu 6.48]}]
set band_ys [dict create body [expr {($north_strip_bottom + $south_strip_top) / 2}] \
    south [expr {([$core yMin] + $south_strip_top) / 2}]]

# Partition latency from the view's latest register
# The view gives the earliest clock sink (its memories' early branch) and the latest register, which is about
# half the partition's register spread after its mean.
set partition_latency {}
foreach scene {slow fast} {
    set view [open [macro_liberty $clock_partition_master $scene]]
    set text [read $view]
    close $view
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> earliest] ||
        ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> latest]} {
        error "clock tree: the $scene view of $clock_partition_master has no clock tree path"
    }
    if {$earliest <= 0.0} {
        error "clock tree: the $scene view of $clock_partition_master was written before its clock tree"
    }
    dict set partition_latency $scene $latest
}

# Sinks by leaf: {source tap band}, the source being a clock gate, or empty for the ungated clock
set clock_net [[$block findBTerm $clock_port] getNet]
set leaf_sinks {}
set memory_pins {}
set partition_pins {}
set gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set box [$iterm getBBox]
    if {[$master getName] eq $clock_partition_master} {
        dict set partition_pins [$inst getName] $iterm
    } elseif {[$master isBlock]} {
        dict lappend memory_pins [nearest_tap [$box xCenter]] $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $inst
    } else {
        dict lappend leaf_sinks [list {} [nearest_tap [$box xCenter]] [band [$box yCenter]]] $iterm
    }
}
foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} {
            set box [$iterm getBBox]
            dict lappend leaf_sinks [list [$gate getName] [nearest_tap [$box xCenter]] [band [$box yCenter]]] $iterm
        }
    }
}
set source_taps {}
dict for {key iterms} $leaf_sinks {
    dict set source_taps [lindex $key 0] [lindex $key 1] 1
}

# Chains of delay buffers that balance the tree: the pin ahead of which each goes, and the chain above it
set delay_inputs {}
set chain_parent {}

# Root at the clock pin
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_x [$port_box xCenter]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
set inward [expr {[$port_box yMin] > [$core yMax] ? -1 : 1}]
set root_net [clock_buffer clock_root $clock_root_buffer $root_x [expr {[$port_box yMin] + $inward * [dbu 2.0]}] $clock_net]

# Early trunk to the partition clock pins and the memories
set early_stops [lmap iterm [dict values $partition_pins] {[$iterm getBBox] xCenter}]
foreach tap [dict keys $memory_pins] {
    lappend early_stops [lindex $tap_xs $tap]
}
set early_nodes [build_trunk clock_early $root_net x $early_y $root_x $early_stops]
dict for {name iterm} $partition_pins {
    $iterm connect [dict get $early_nodes [[$iterm getBBox] xCenter]]
    dict set delay_inputs clock_$name $iterm
}

# Late trunk to the register taps and the clock gates
# A gate stands at the tap that makes the way from the clock pin to its farthest leaf shortest.
set late_root_net [clock_buffer clock_late $clock_trunk_buffer $root_x $late_y $root_net]
dict set delay_inputs clock_late [[$block findInst clock_late_buffer] findITerm A]
set gate_taps {}
foreach gate $gates {
    set best {}
    foreach tap_x $tap_xs tap [lsearch -all $tap_xs *] {
        set reach 0
        foreach served [dict keys [dict get $source_taps [$gate getName]]] {
            set reach [expr {max($reach, abs($tap_x - $root_x) + abs($tap_x - [lindex $tap_xs $served]))}]
        }
        if {$best eq {} || $reach < [lindex $best 0]} {
            set best [list $reach $tap]
        }
    }
    dict set gate_taps [$gate getName] [lindex $best 1]
}
set late_stops [lmap tap [concat [dict keys [value_or $source_taps {{}} {}]] [dict values $gate_taps]] {lindex $tap_xs $tap}]
set late_nodes [build_trunk clock_late $late_root_net x $late_y $root_x $late_stops]

# Clock gates, each with a trunk of its own to the taps that it serves
# A strong buffer beside the gate drives that trunk, since a gate's own output slows far more at SS than at FF.
set source_nodes [dict create {} $late_nodes]
foreach gate $gates {
    set label clock_[string map {. _} [$gate getName]]
    set gate_x [lindex $tap_xs [dict get $gate_taps [$gate getName]]]
    $gate setLocation $gate_x [expr {$late_y - [dbu 4.32]}]
    [$gate findITerm CLK] connect [dict get $late_nodes $gate_x]
    dict set delay_inputs ${label}_input [$gate findITerm CLK]
    dict set chain_parent ${label}_input clock_late
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] ne $gate} {
            $iterm disconnect
        }
    }
    set gate_root_net [clock_buffer $label $clock_trunk_buffer $gate_x $gated_y $gated_net]
    set stops [lmap tap [dict keys [dict get $source_taps [$gate getName]]] {lindex $tap_xs $tap}]
    dict set source_nodes [$gate getName] [build_trunk $label $gate_root_net x $gated_y $gate_x $stops]
}

# Leaves: a spine down each tap to the bands that it serves, and a leaf root amid each group of sinks there
# The tree builder leaves a root with a single sink as it is, so the root stands at its sinks.
set leaf_roots {}
set sink_leaf {}
dict for {source taps} $source_taps {
    set label [expr {$source eq "" ? "clock" : "clock_[string map {. _} $source]"}]
    set spine_top [expr {$source eq "" ? $late_y : $gated_y}]
    dict set band_ys north [expr {$spine_top - [dbu 2.16]}]
    foreach tap [dict keys $taps] {
        set x [lindex $tap_xs $tap]
        set bands [lmap band {north body south} {
            if {![dict exists $leaf_sinks [list $source $tap $band]]} continue
            set band
        }]
        set spine ${label}_[lindex $tap_names $tap]
        set spine_nodes [build_trunk ${spine}_spine [dict get $source_nodes $source $x] y $x $spine_top \
            [lmap band $bands {dict get $band_ys $band}]]
        dict set delay_inputs $spine [[$block findInst ${spine}_spine_lower_0_buffer] findITerm A]
        dict set chain_parent $spine [expr {$source eq "" ? "clock_late" : "${label}_input"}]
        foreach band $bands {
            set groups [split_by_gaps [dict get $leaf_sinks [list $source $tap $band]]]
            foreach iterms $groups index [lsearch -all $groups *] {
                set name ${spine}_$band[expr {$index ? "_$index" : ""}]
                set xs [lmap iterm $iterms {[$iterm getBBox] xCenter}]
                set ys [lmap iterm $iterms {[$iterm getBBox] yCenter}]
                set leaf_net [clock_buffer $name [lindex $clock_buffers 0] \
                    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] \
                    [dict get $spine_nodes [dict get $band_ys $band]]]
                foreach iterm $iterms {
                    $iterm connect $leaf_net
                    dict set sink_leaf [[$iterm getInst] getName] $name
                }
                dict set leaf_roots $name [$block findInst ${name}_buffer]
                dict set delay_inputs $name [[dict get $leaf_roots $name] findITerm A]
                dict set chain_parent $name $spine
            }
        }
    }
}
set sink_count [llength [concat {*}[dict values $leaf_sinks]]]
if {[dict size $sink_leaf] != $sink_count} {
    error "clock tree: [dict size $sink_leaf] of $sink_count registers reached a leaf"
}

# Memories: a branch root amid each tap's memory clock pins, a buffer amid each group of them, one beside each pin
# The root stands halfway between the tap's first and last pin, fed from the early trunk by repeaters every
# clock_trunk_spacing. Pins within memory_group_span of the group's first one share a group buffer, so that no wire
# of the branch runs much beyond that span (one net over a column's four memories, 170 um, read 120.5 ps at SS, r24).
proc repeated_wire {name net axis fixed from to} {
    set spacing [dbu $::clock_trunk_spacing]
    set direction [expr {$to < $from ? -1 : 1}]
    set index 0
    while {abs($to - $from) > $spacing} {
        set from [expr {$from + $direction * $spacing}]
        set location [expr {$axis eq "x" ? [list $from $fixed] : [list $fixed $from]}]
        set net [clock_buffer ${name}_$index $::clock_trunk_buffer {*}$location $net]
        incr index
    }
    return $net
}
set memory_roots {}
dict for {tap pins} $memory_pins {
    set name clock_memory_[lindex $tap_names $tap]
    set x [lindex $tap_xs $tap]
    set pins [lsort -integer -index 0 [lmap pin $pins {list [[$pin getBBox] yMin] $pin}]]
    set middle [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
    set feed_net [repeated_wire ${name}_feed [dict get $early_nodes $x] y $x $early_y $middle]
    set branch_net [clock_buffer $name [lindex $clock_buffers 0] $x $middle $feed_net]
    set groups {}
    foreach entry $pins {
        if {![llength $groups] || [lindex $entry 0] - [lindex $groups end 0 0] > [dbu $memory_group_span]} {
            lappend groups {}
        }
        lset groups end [concat [lindex $groups end] [list $entry]]
    }
    set index 0
    foreach group $groups group_index [lsearch -all $groups *] {
        set group_net $branch_net
        if {[llength $groups] > 1} {
            set group_net [clock_buffer ${name}_group_$group_index [lindex $clock_buffers 0] $x \
                [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}] $branch_net]
        }
        foreach entry $group {
            set pin [lindex $entry 1]
            set pin_box [$pin getBBox]
            $pin connect [clock_buffer ${name}_$index [lindex $clock_buffers 0] [$pin_box xMin] [$pin_box yMin] $group_net]
            incr index
        }
    }
    dict set memory_roots $name [$block findInst ${name}_buffer]
    dict set delay_inputs $name [[dict get $memory_roots $name] findITerm A]
}

# Leaf trees, and the other clocks' trees whole
# The tree builder would clone a movable leaf root whose sinks lie far apart and wire the clone to them directly,
# so the roots stay fixed while it runs.
set leaf_nets [dict keys $leaf_roots]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] ne $clock_port} {
            lappend leaf_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
        }
    }
}
dict for {name root} $leaf_roots {
    $root setPlacementStatus FIRM
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -clk_nets $leaf_nets
dict for {name root} $leaf_roots {
    $root setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]

# Registers left at the end of a long wire
# The tree builder can hang a far register straight on an upper-level buffer. Such a register gets a buffer of its
# own beside it, which keeps its clock edge sharp but makes it late by about one buffer.
estimate_parasitics -placement
set far_sinks 0
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $clock_sink_slew} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [get_name $pin]]
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect [clock_buffer clock_sink_$far_sinks $clock_delay_buffer {*}[$inst getLocation] $net]
        incr far_sinks
    }
}
puts "clock tree: $far_sinks registers with a buffer of their own"

# Balance
# Every leaf's mean register latency and every partition's latest register are brought to the latest of them, at
# SS and FF alike: each takes the mean, in stages, of what the two corners ask. A shared chain (the late trunk's,
# a gate's, a spine's) takes what all the leaves below it still need, and each leaf root and partition pin the rest.
proc ancestors {name} {
    set found {}
    while {[dict exists $::chain_parent $name]} {
        set name [dict get $::chain_parent $name]
        lappend found $name
    }
    return $found
}

proc branch_stages {counts name} {
    set total 0
    foreach chain [concat [list $name] [ancestors $name]] {
        incr total [value_or $counts $chain 0]
    }
    return $total
}

set delay_counts {}
set stage_delay $clock_delay_estimate
set branches [measure_branches]
set target {}
foreach scene {slow fast} {
    dict set target $scene [tcl::mathfunc::max {*}[lmap {name scenes} $branches {dict get $scenes $scene}]]
}
set chains [lsort -command {apply {{a b} {expr {[llength [ancestors $a]] - [llength [ancestors $b]]}}}} \
    [lmap name [dict keys $delay_inputs] {if {[dict exists $memory_roots $name]} continue; set name}]]
for {set round 0} {$round < 6} {incr round} {
    set needs {}
    dict for {name scenes} $branches {
        set stages 0.0
        foreach scene {slow fast} {
            set stages [expr {$stages + ([dict get $target $scene] - [dict get $scenes $scene]) / [dict get $stage_delay $scene]}]
        }
        dict set needs $name [expr {$stages / 2}]
    }
    set changes {}
    foreach chain $chains {
        set above 0
        foreach ancestor [ancestors $chain] {
            incr above [dict get $changes $ancestor]
        }
        set below [lmap name [dict keys $needs] {
            if {$name ne $chain && $chain ni [ancestors $name]} continue
            expr {[dict get $needs $name] - $above}
        }]
        dict set changes $chain [expr {max(-[value_or $delay_counts $chain 0], int(round([tcl::mathfunc::min {*}$below])))}]
    }
    set before $delay_counts
    dict for {name change} $changes {
        if {$change} {
            set_delay $name [expr {[value_or $delay_counts $name 0] + $change}]
        }
    }
    set changed [llength [lmap change [dict values $changes] {if {!$change} continue; set change}]]
    if {!$changed} {
        break
    }
    set previous $branches
    set branches [measure_branches]

    # Stage delay at each corner from the branches that moved
    foreach scene {slow fast} {
        set moved 0.0
        set stages 0
        dict for {name scenes} $branches {
            set change [expr {[branch_stages $delay_counts $name] - [branch_stages $before $name]}]
            if {$change} {
                set moved [expr {$moved + [dict get $scenes $scene] - [dict get $previous $name $scene]}]
                incr stages $change
            }
        }
        if {$stages > 0 && $moved > 0} {
            dict set stage_delay $scene [expr {$moved / $stages}]
        }
    }
    puts [format "clock tree: balance round %d, %d chains changed, %.1f ps a stage at SS and %.1f ps at FF" \
        $round $changed [dict get $stage_delay slow] [dict get $stage_delay fast]]
}
dict for {name scenes} $branches {
    puts [format "clock tree: %-50s SS %6.1f ps, FF %6.1f ps, %2d delay buffers" $name [dict get $scenes slow] \
        [dict get $scenes fast] [branch_stages $delay_counts $name]]
}

# Memory branches, sized by hold at the memory inputs
# Each branch starts early and takes delay buffers until the worst hold slack at its memories' inputs (mostly at FF)
# lies between memory_hold_low and memory_hold_high. Every picosecond of offset beyond that is lost by the
# register-launched paths into the memories at SS.
proc memory_hold_slack {root} {
    set memories {}
    set buffers [list $root]
    while {[llength $buffers]} {
        set below {}
        foreach buffer $buffers {
            foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    lappend memories [$iterm getInst]
                } else {
                    lappend below [$iterm getInst]
                }
            }
        }
        set buffers $below
    }
    set worst {}
    set masters [lsort -unique [lmap memory $memories {[$memory getMaster] getName}]]
    foreach cell [concat {*}[lmap master $masters {get_cells -filter "ref_name == $master" *}]] {
        if {[sta::sta_to_db_inst $cell] ni $memories} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set slack [get_property $pin slack_min]
            if {![get_property $pin is_clock] && $slack ne "" && $slack < 1e6 && ($worst eq {} || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    return $worst
}
set memory_middle [expr {($memory_hold_low + $memory_hold_high) / 2.0}]
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {name root} $memory_roots {
        set slack [memory_hold_slack $root]
        puts [format "clock tree: %s, %d delay buffers, hold slack at the memory inputs %.1f ps" $name \
            [value_or $delay_counts $name 0] $slack]
        if {$slack >= $memory_hold_low && $slack <= $memory_hold_high} {
            continue
        }
        if {$round == 4} {
            error "clock tree: $name leaves the memory inputs' hold slack at $slack ps"
        }
        set step [expr {int(floor(($slack - $memory_middle) / [dict get $stage_delay fast] + 0.5))}]
        set count [expr {max(0, [value_or $delay_counts $name 0] + $step)}]
        if {$count != [value_or $delay_counts $name 0]} {
            set_delay $name $count
            incr changed
        }
    }
    if {!$changed} {
        break
    }
}
puts "clock tree: [tcl::mathop::+ {*}[dict values $delay_counts]] delay buffers in all"
