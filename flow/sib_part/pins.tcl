# sib_part pin sides: inputs north and outputs south, both over the logic strip, the clock at the middle of the north edge

proc place_io {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set strip [find_strip]
    set strip_left [ord::dbu_to_microns [dict get $strip left]]
    set strip_right [ord::dbu_to_microns [dict get $strip right]]

    # Clock
    set clock_x [expr {[ord::dbu_to_microns [$die xCenter]]}]
    place_pin -pin_name $::clock_port -layer M5 -location [list $clock_x [ord::dbu_to_microns [$die yMax]]] \
        -pin_size {0.024 0.192} -force_to_die_boundary

    # Signals
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq $::clock_port} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs [$bterm getName]
        } else {
            lappend outputs [$bterm getName]
        }
    }
    set_io_pin_constraint -pin_names $inputs -region top:$strip_left-$strip_right
    set_io_pin_constraint -pin_names $outputs -region bottom:$strip_left-$strip_right
    place_pins -hor_layers M4 -ver_layers $::pin_layers -min_distance 2 -min_distance_in_tracks -corner_avoidance 0
}

# Logic strip between the macro columns' keep-outs, in database units
proc find_strip {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set left [$core xMin]
    set right [$core xMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] == [$core xMin]} {
            set left [expr {max($left, [$box xMax] + [ord::microns_to_dbu $::macro_halo_x])}]
        } else {
            set right [expr {min($right, [$box xMin] - [ord::microns_to_dbu $::macro_halo_x])}]
        }
    }
    return [dict create left $left right $right]
}
