# sib_top floorplan: front end column west, the four partitions in one row, the normalizer column east

source [file join [file dirname [info script]] .. scripts load.tcl]
source [file join $flow_root $level pins.tcl]
load_stage 2_1_scan
set block [ord::get_db_block]
set db [ord::get_db]

proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Outline from the partition's abstract
lassign [master_size sib_part] part_width part_height
set die_width [expr {$front_end_width + 4 * $part_width + 3 * $channel_width + $normalizer_width}]
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
set die_height [expr {$part_height + 2 * $strip_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $row_site
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $part_width $part_height]

# Partitions
set parts [instances_of sib_part]
if {$parts ne {u_part0 u_part1 u_part2 u_part3}} {
    error "floorplan: partitions found: $parts"
}
set part_y [snap $strip_height 0.048]
foreach name $parts index {0 1 2 3} {
    set x [expr {$front_end_width + $index * ($part_width + $channel_width)}]
    place_macro -macro_name $name -location [list $x $part_y] -orientation R0 -exact
}

# Delay-line macros beside the lane pins, pins facing east
# They stand back from the west edge so that lane pins behind them can climb over them on M6.
set delay_rams [instances_of fakeregfile_128x64]
lassign [master_size fakeregfile_128x64] ram_width ram_height
set middle [expr {$die_height / 2}]
set ram_x [expr {$core_margin + $memory_setback}]
set delay_sites [list [snap [expr {$middle + 3.0}] 0.048] [snap [expr {$middle - 3.0 - $ram_height}] 0.048]]
foreach name $delay_rams y $delay_sites {
    place_macro -macro_name $name -location [list $ram_x $y] -orientation MY -exact
}

# Reciprocal tables stacked beside the pixel pins, pins facing west
set tables [instances_of fakeram7_256x32]
lassign [master_size fakeram7_256x32] table_width table_height
set table_x [expr {$die_width - $core_margin - $memory_setback - $table_width}]
set table_gap [expr {($part_height - 4 * $table_height) / 3}]
foreach name $tables index {0 1 2 3} {
    set y [snap [expr {$part_y + $index * ($table_height + $table_gap)}] 0.048]
    place_macro -macro_name $name -location [list $table_x $y] -orientation R0 -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Rows outside the keep-outs
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "floorplan: top cells %.1f um2 on %.1f um2 of rows (%.1f%%)" $cell_area $row_area [expr {100 * $cell_area / $row_area}]]

# Pins
place_io

save_stage 2_2_floorplan
