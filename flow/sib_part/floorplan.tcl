# sib_part floorplan: two macro columns along the west and east edges, a logic strip between them

source [file join [file dirname [info script]] .. scripts load.tcl]
source [file join $flow_root $level pins.tcl]
load_stage 2_1_scan
set block [ord::get_db_block]
set db [ord::get_db]

# Cell area after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

# Strip width
# The strip holds the cells and their taps at the target utilization, so it is sized from the synthesized area.
set macro [$db findMaster $bank_macro]
set macro_width [ord::dbu_to_microns [$macro getWidth]]
set macro_height [ord::dbu_to_microns [$macro getHeight]]
foreach lib [$db getLibs] {
    if {[$lib findSite $row_site] ne "NULL"} {
        set site [$lib findSite $row_site]
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set rows [expr {round($core_height / $row_height)}]
set strip_width [expr {$cell_area * (1.0 + $placement_growth) / ($utilization * $core_height)}]
for {set pass 0} {$pass < 3} {incr pass} {
    set taps [expr {$rows * (2 + int($strip_width / 25.0))}]
    set strip_width [expr {($cell_area * (1.0 + $placement_growth) + $taps * $tap_area) / ($utilization * $core_height)}]
}

# Outline
# The width is rounded up to 0.432 um, a common multiple of the site and the M3 and M5 pitches.
# The core sits a margin inside the die north and south, so that the outer rails and their vias stay inside it.
set column_width [expr {$macro_width + $macro_halo_x}]
set die_width [expr {ceil((2 * $column_width + $strip_width) / 0.432) * 0.432}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin_y $die_width [expr {$core_height + $core_margin_y}]] -site $row_site
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cell area %.1f um2, %d taps, strip %.2f um, die %.3f x %.3f um" \
    $cell_area $taps $strip_width $die_width $die_height]

# Bank macros
# The west column is mirrored so that the pins of all four macros, on the macro's own west edge, face the strip.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_macro} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
    error "floorplan: expected four $bank_macro, found [llength $banks]"
}
set east_x [expr {$die_width - $macro_width}]
set south_y $core_margin_y
set north_y [expr {$core_margin_y + $core_height - $macro_height}]
set sites [list [list 0 $south_y MY] [list 0 $north_y MY] [list $east_x $south_y R0] [list $east_x $north_y R0]]
foreach name $banks place $sites {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Rows outside the keep-outs
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pins
place_io

save_stage 2_2_floorplan
