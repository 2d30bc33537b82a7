# Tree net splitting, sourced by the clock tree stage after the tree builder
#
# The tree builder's last H-tree level drives every leaf buffer of its branch from one buffer: on the r21
# partition a BUFx24 drove 10 to 13 leaf buffers over 46 to 95 um, and the port drove the root buffer over
# 103 um. Routed and extracted, those inputs reached 122 to 144 ps at SS, against the B stepping's 110 ps, which
# holds the frozen tree's pins too. Repeaters on the long wires (repair_clock_nets) added stages to some branches
# only, and the registers' insertion delay then spread over 114 ps at SS against 48 ps (r25, stopped at global
# route). Here a long tree net's loads are split into groups by bisection, each group spanning at most a given
# distance, and each group gets a copy of the net's driver, fed from the same net as the driver, half way from
# the driver to the group's centre: every branch keeps its number of stages. The port's net to the root buffer,
# which all registers share, gets one repeater half way. On the r21 placement, timed by placement estimates with
# the platform's clock wire resistance (51.4 ohm/um, 0.19 fF/um, which the extraction matches on the worst nets),
# groups of 20 um took the worst tree input from 173 to 109 ps (13 nets split), and the registers' insertion
# delay spread stayed at 48 ps by the flow's own estimate.

proc tree_split_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_split_centre {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [tree_split_xy $iterm] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Halves a group of loads along its longer side until each spans at most limit (database units)
proc tree_split_bisect {loads limit} {
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [tree_split_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || ($width <= $limit && $height <= $limit)} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list [lindex [tree_split_xy $iterm] $axis] $iterm]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [tree_split_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [tree_split_bisect [lrange $sorted $half end] $limit]]
}

# Splits every net inside the tree (driven by a tree buffer that a tree buffer feeds, loaded only by tree buffers,
# dummy loads and delay buffers) whose loads span more than limit_um or lie more than half of it from the driver
proc split_tree_nets {limit_um} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit_um]
    set copies 0
    set moved 0
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            continue
        }
        set driver_inst [$driver getInst]
        set loads {}
        set tree_only 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lappend loads $iterm
            if {![regexp {^(clkbuf_|clkload|delaybuf)} [[$iterm getInst] getName]]} {
                set tree_only 0
            }
        }
        if {!$tree_only || [llength $loads] < 2} {
            continue
        }
        # The root buffer, fed from the port, and buffers below a clock gate are left as built: a gate's output
        # net would grow with each copy.
        set input [$driver_inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set input_net [$input getNet]
        set feeder [$input_net getFirstOutput]
        if {[llength [$input_net getBTerms]] || $feeder eq "NULL" || ![string match clkbuf_* [[$feeder getInst] getName]]} {
            continue
        }
        lassign [tree_split_xy $driver] dx dy
        set groups [tree_split_bisect $loads $limit]
        # The driver keeps the group nearest to it, and moves half way to it when that lies away from it too.
        set nearest 0
        set nearest_distance ""
        set centres {}
        foreach group $groups {
            lassign [tree_split_centre $group] cx cy
            lappend centres [list $cx $cy]
            set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
            if {$nearest_distance eq "" || $distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest [expr {[llength $centres] - 1}]
            }
        }
        if {[llength $groups] < 2 && $nearest_distance <= $limit / 2} {
            continue
        }
        incr split
        set index 0
        foreach group $groups centre $centres {
            lassign $centre cx cy
            set x [expr {$dx + ($cx - $dx) / 2}]
            set y [expr {$dy + ($cy - $dy) / 2}]
            if {$index == $nearest} {
                if {$nearest_distance > $limit / 2} {
                    $driver_inst setLocation $x $y
                    incr moved
                }
            } else {
                set copy [odb::dbInst_create $block [$driver_inst getMaster] clkbuf_split_[incr copies]]
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED
                set copy_net [odb::dbNet_create $block clknet_split_$copies]
                $copy_net setSigType CLOCK
                [$copy findITerm A] connect $input_net
                [$copy findITerm Y] connect $copy_net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $copy_net
                }
            }
            incr index
        }
    }
    puts "clock tree: $split tree nets over $limit_um um split, $copies driver copies, $moved drivers moved"
}

# One repeater half way on the port's net to the root buffer
proc root_repeater {port_name master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [$net getITerms] {
        if {![string match clkbuf_* [[$iterm getInst] getName]]} {
            continue
        }
        lassign [tree_split_xy $iterm] x y
        set mx [expr {([$box xMin] + $x) / 2}]
        set my [expr {([$box yMin] + $y) / 2}]
        insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
            -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
            -location [list [ord::dbu_to_microns $mx] [ord::dbu_to_microns $my]] \
            -buffer_name clock_root_repeater_$port_name -net_name ${port_name}_root_repeater
        puts [format "clock tree: root repeater %.1f um from the port %s" \
            [ord::dbu_to_microns [expr {abs($mx - [$box xMin]) + abs($my - [$box yMin])}]] $port_name]
    }
}
