# sib_part power grid: M1 and M2 rails, M5 and M6 straps, M5 over the macros to their M4 pins, supply pins on M6

source [file join [file dirname [info script]] .. scripts load.tcl]
load_stage 2_3_tapcell

# Supply nets
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A strap pair stands just inside each edge of the logic strip, since a clock buffer at the end of a strip row
# dropped 0.63% with the nearest pair 3 um away, against 0.18 mV on average (r13 layout). The pair keeps 0.12 um
# clear of the macro keep-out: a strap on its edge lost the vias of every rail on a macro pin's M4 track, 225 of
# 385, and the memory clock leaf buffer on one of those rails dropped 0.51% on VSS against 0.39% on VDD (r19).
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set strip_left [expr {$core_x + [ord::dbu_to_microns [[[ord::get_db] findMaster $bank_macro] getWidth]] + $macro_halo_x}]
set strip_right [expr {[ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMax]] - ($strip_left - $core_x)}]
set strap_offset [expr {fmod($strip_left + 0.18 - $core_x, 5.4)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Bank macros
# The core grid's M5 straps pass over the macros, and this grid drops vias onto their M4 supply pins.
define_pdn_grid -name banks -voltage_domains Core -macro -cells $bank_macro \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Strap pairs at the strip edges
# Each edge pair must stand inside the strip, clear of the keep-out, and within 1.2 um of the edge.
foreach {edge inward} [list $strip_left 1 $strip_right -1] {
    foreach net {VDD VSS} {
        set nearest {}
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                    continue
                }
                set low [ord::dbu_to_microns [$box xMin]]
                set high [ord::dbu_to_microns [$box xMax]]
                set inside [expr {$inward > 0 ? $low - $edge : $edge - $high}]
                if {$inside >= 0 && ($nearest eq {} || $inside < $nearest)} {
                    set nearest $inside
                }
            }
        }
        if {$nearest eq {} || $nearest < 0.12 || $nearest > 1.2} {
            error "pdn: the $net strap nearest the strip edge at $edge um stands $nearest um inside it"
        }
    }
}
save_stage 2_4_pdn
