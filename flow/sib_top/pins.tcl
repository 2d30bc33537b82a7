# sib_top pin sides: lanes west, pixels east, register port, control and scan north above the front end,
# clk_core at the middle of the north edge

proc place_io {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_width [ord::dbu_to_microns [$die dx]]
    set die_height [ord::dbu_to_microns [$die dy]]

    # Core clock
    place_pin -pin_name $::clock_port -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
        -pin_size {0.024 0.192} -force_to_die_boundary

    # Signals
    set west {}
    set east {}
    set north {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name eq $::clock_port} {
            continue
        }
        switch -glob -- $name {
            lane_* { lappend west $name }
            pix_* { lappend east $name }
            default { lappend north $name }
        }
    }
    set north_end [expr {$::front_end_width + $::channel_width}]
    set_io_pin_constraint -pin_names $west -region left:*
    set_io_pin_constraint -pin_names $east -region right:*
    set_io_pin_constraint -pin_names $north -region top:0-$north_end
    place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
}
