# sib_top power grid: rails and M5/M6 straps for the top's own cells, M7 straps over the whole die joined to the
# partitions' M6 pins, an M8/M9 mesh, and pad-sized groups of feed points on M9 for the drop analysis

source [file join [file dirname [info script]] .. scripts load.tcl]
load_stage 2_3_tapcell
set block [ord::get_db_block]

# Supply nets
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard cell grid and the mesh above it
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 arrays stand 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Stock V8 arrays break the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions, fed from the M7 straps through their M6 supply pins
define_pdn_grid -name partitions -voltage_domains Core -macro -cells sib_part \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Memories, fed from the M5 straps through their M4 supply pins
define_pdn_grid -name memories -voltage_domains Core -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Feed points
# Bumps stand on a 50 um grid, alternating between the two supplies. Each feeds the M9 straps of its supply that pass
# under a 16 um pad, at points 2 um apart along each strap.
set bump_pitch 50.0
set pad_size 16.0
set sources [dict create VDD {} VSS {}]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set x_start [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y_start [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set bump_x [expr {$x_start + $column * $bump_pitch}]
        set bump_y [expr {$y_start + $row * $bump_pitch}]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                    continue
                }
                set strap_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                if {abs($strap_x - $bump_x) > $pad_size / 2} {
                    continue
                }
                for {set y [expr {$bump_y - $pad_size / 2}]} {$y <= $bump_y + $pad_size / 2} {set y [expr {$y + 2.0}]} {
                    dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $y]
                }
            }
        }
    }
}
set channel [open [stage_file power_sources.toml] w]
puts $channel "\[power.sources\]"
dict for {net_name points} $sources {
    puts $channel "$net_name = \[[join $points {, }]\]"
}
close $channel
puts "pdn: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points on M9"

save_stage 2_4_pdn
