# NODATA edits of the C stepping on the top database, run by ceco.tcl inside its route of the edits

# Cells of the C synthesis
# Yosys writes one cell a statement, with one pin a line. Names lose their escape, and bus pins of the macros,
# which no copied cone reaches, are left out.
set synthesis [file join $build orfs results asap7 $design base 1_2_yosys.v]
set c_master {}
set c_pins {}
set c_driver {}
set c_loads {}
set channel [open $synthesis]
set cell {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        set cell $name
        dict set c_master $cell $master
    } elseif {$cell ne {} && [regexp {^\s+\.(\w+)\(\\?([^{}\s]+)\s*\),?$} $line -> pin net]} {
        dict set c_pins $cell $pin $net
        set mterm [[$db findMaster [dict get $c_master $cell]] findMTerm $pin]
        if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
            dict set c_driver $net [list $cell $pin]
        } else {
            dict incr c_loads $net
        }
    } elseif {[regexp {^\s+\);$} $line]} {
        set cell {}
    }
}
close $channel

# Registers by their name without the synthesis suffix, in the database and in the C synthesis
proc base_name {name} {
    return [regsub {\$.*$} [string map {\\ ""} $name] ""]
}
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        dict set registers [base_name [$inst getName]] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "ceco: no register $name in the database"
    }
    return [dict get $::registers $name]
}

# New cells and nets, each placed where it is made and legalized later
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before $inst [$inst getLocation]
}
set net_count 0
proc add_net {} {
    return [odb::dbNet_create $::block nodata_net_[incr ::net_count]]
}
proc add_cell {master name x y} {
    set found [$::db findMaster $master]
    if {$found eq "NULL"} {
        error "ceco: no cell $master"
    }
    set inst [odb::dbInst_create $::block $found $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}
proc connect_pins {inst pins} {
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}
proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# A signal travels through buffers and inverters, so a new load takes it from the copy nearest to it, as
# {net inverted x y} against the net where the search starts, with the copy's pin nearest the load. A copy of the
# other polarity than the one wanted counts inverter_cost further away, for the inverter that it needs. Copies
# that drive macro pins are left out, so that the macros' input timing stays as the B stepping closed it.
set inverter_cost [ord::microns_to_dbu 20]
proc signal_nets {net} {
    set found [list [list $net 0]]
    for {set i 0} {$i < [llength $found]} {incr i} {
        lassign [lindex $found $i] net inverted
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend found [list $output [expr {$inverted ^ [string match INV* $master]}]]
                }
            }
        }
    }
    return $found
}
proc nearest_signal {net x y {wanted 0}} {
    set best {}
    set shortest inf
    foreach copy [signal_nets $net] {
        set points {}
        set macro_load 0
        foreach iterm [[lindex $copy 0] getITerms] {
            if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
                set macro_load 1
            }
            lassign [$iterm getAvgXY] found point_x point_y
            if {$found} {
                lappend points [list $point_x $point_y]
            }
        }
        if {$macro_load && [lindex $copy 0] ne $net} {
            continue
        }
        foreach bterm [[lindex $copy 0] getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
        set extra [expr {[lindex $copy 1] == $wanted ? 0 : $::inverter_cost}]
        foreach point $points {
            lassign $point point_x point_y
            set distance [expr {abs($point_x - $x) + abs($point_y - $y) + $extra}]
            if {$distance < $shortest} {
                set shortest $distance
                set best [concat $copy $point]
            }
        }
    }
    return $best
}

proc is_new_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {![dict exists $::cells_before [$iterm getInst]]}]
        }
    }
    return 0
}

# The net that carries a signal as named. A new load takes a net of the database through a tap at the net's pin
# nearest to it, a buffer or, where the load needs the other polarity, an inverter. The net so gains one short
# branch, and its B-stepping transition stays as it was, while the wire to the load is a new net, which the repair
# below buffers. Loads within reuse_distance of a tap share it, and a new net is taken as it is.
set reuse_distance [ord::microns_to_dbu 20]
set taps {}
set tap_count 0
set inverter_count 0
proc signal_net {signal x y} {
    lassign $signal net inverted tap_x tap_y
    set tapped [expr {$tap_x ne {} && ![is_new_net $net]}]
    if {!$inverted && !$tapped} {
        return $net
    }
    if {!$tapped} {
        set tap_x $x
        set tap_y $y
    }
    if {[dict exists $::taps $net]} {
        foreach tap [dict get $::taps $net] {
            lassign $tap output output_inverted output_x output_y
            if {$output_inverted == $inverted && abs($output_x - $tap_x) + abs($output_y - $tap_y) <= $::reuse_distance} {
                return $output
            }
        }
    }
    if {$inverted} {
        set cell [add_cell INVx1_ASAP7_75t_R nodata_inverter_[incr ::inverter_count] $tap_x $tap_y]
    } else {
        set cell [add_cell BUFx2_ASAP7_75t_R nodata_tap_[incr ::tap_count] $tap_x $tap_y]
    }
    set output [add_net]
    connect_pins $cell [list A $net Y $output]
    dict lappend ::taps $net [list $output $inverted $tap_x $tap_y]
    return $output
}

# Cells behind one input pin, back to the registers, macros and ports
proc fanin_cells {inst pin} {
    set cells {}
    set nets [list [[$inst findITerm $pin] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {![$iterm isOutputSignal] || [dict exists $cells $driver] || [$master isBlock]
                || [regexp {^(SDF|DFF|ICG|DLL)} [$master getName]]} {
                continue
            }
            dict set cells $driver 1
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $cells
}

# New registers
# The C synthesis names them, and sign-off's equivalence check matches registers by name. Each is the scan flop of
# its drive and threshold voltage. The select bit goes beside table_write, and the normalizer's two request bits
# beside request_write, where their inputs arrive; each NODATA bit goes amid the read data and pixel registers of
# its bit, which it drives.
set table_write [register u_registers.table_write]
set request_write [register u_normalizer.request_write]
set new_registers {}
dict for {name master} $c_master {
    set base [base_name $name]
    if {![regexp {^(u_registers\.table_nodata|u_normalizer\.request_nodata(_write)?|u_normalizer\.nodata\[\d+\])$} $base]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "ceco: $name is a $master"
    }
    if {[string match u_registers.* $base]} {
        set beside [list $table_write]
    } elseif {[string match *request_nodata* $base]} {
        set beside [list $request_write]
    } else {
        regexp {nodata\[(\d+)\]} $base -> bit
        set beside [list [register "u_normalizer.table_read_data\[$bit\]"]]
        for {set lane 0} {$lane < 4} {incr lane} {
            lappend beside [register "u_normalizer.pix_data\[[expr {16 * $lane + $bit}]\]"]
        }
    }
    set flop [add_cell SDFHx${drive}_ASAP7_75t_$vt [string map {[ {\[} ] {\]}} $name] {*}[centre $beside]]
    connect_pins $flop [list QN [add_net]]
    dict set new_registers $base $flop
    dict set registers $base $flop
}
if {[dict size $new_registers] != 19} {
    error "ceco: [dict size $new_registers] new registers in the C synthesis, 19 expected"
}

# Select bit repeaters
# The select bit runs beside table_write from the register block to the normalizer's request register, so it gets
# a copy of each repeater on table_write's way there, of the same cell and at the same place.
set target [fanin_cells $request_write D]
set paths [list [list [[$table_write findITerm QN] getNet] {}]]
set repeaters {}
while {[llength $paths]} {
    set paths [lassign $paths path]
    lassign $path net cells
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend paths [list [[$inst findITerm Y] getNet] [concat $cells [list $inst]]]
        } elseif {[dict exists $target $inst]} {
            set repeaters $cells
        }
    }
}
set select [[[register u_registers.table_nodata] findITerm QN] getNet]
set repeater_count 0
foreach original $repeaters {
    set repeater [add_cell [[$original getMaster] getName] nodata_repeater_[incr repeater_count] {*}[$original getLocation]]
    set output [add_net]
    connect_pins $repeater [list A $select Y $output]
    set select $output
}
puts "ceco: select bit table_nodata, $repeater_count repeaters as on table_write"

# Inputs of the new registers, copied from the C synthesis
# The cone of each register input is copied back to registers, which keep their names. A register of the database
# gives the copy of its output nearest the new cell, and a copied net serves the loads within reuse_distance.
# Inverters become a change of polarity, made a cell only where a copied gate needs the other polarity, and a
# buffer with one load is left out, as the flow's synthesis buffers are.
set copies {}
set cone_count 0
proc copy_cone {net x y} {
    if {[dict exists $::copies $net]} {
        foreach copy [dict get $::copies $net] {
            lassign $copy signal copy_x copy_y
            if {abs($copy_x - $x) + abs($copy_y - $y) <= $::reuse_distance} {
                return $signal
            }
        }
    }
    if {![dict exists $::c_driver $net]} {
        error "ceco: the C synthesis net $net has no cell driving it"
    }
    lassign [dict get $::c_driver $net] cell output
    set master [dict get $::c_master $cell]
    if {[regexp {^DFFHQN} $master]} {
        set flop [register [base_name $cell]]
        set signal [nearest_signal [[$flop findITerm QN] getNet] $x $y]
    } elseif {[regexp {^INV} $master]} {
        set signal [copy_cone [dict get $::c_pins $cell A] $x $y]
        lset signal 1 [expr {![lindex $signal 1]}]
    } elseif {[regexp {^BUF} $master] && [dict get $::c_loads $net] == 1} {
        set signal [copy_cone [dict get $::c_pins $cell A] $x $y]
    } else {
        set inst [add_cell $master nodata_cone_[incr ::cone_count] $x $y]
        dict for {pin input} [dict get $::c_pins $cell] {
            if {$pin ne $output} {
                connect_pins $inst [list $pin [signal_net [copy_cone $input $x $y] $x $y]]
            }
        }
        set signal [list [add_net] 0]
        connect_pins $inst [list $output [lindex $signal 0]]
    }
    dict lappend ::copies $net [list $signal $x $y]
    return $signal
}
dict for {name master} $c_master {
    set base [base_name $name]
    if {[dict exists $new_registers $base]} {
        set flop [dict get $new_registers $base]
        lassign [$flop getLocation] x y
        connect_pins $flop [list D [signal_net [copy_cone [dict get $c_pins $name D] $x $y] $x $y]]
    }
}
puts "ceco: [dict size $new_registers] registers, their inputs copied from the C synthesis in $cone_count cells"

# Terms at the inputs of registers of the B stepping
# A gate between the register's input and the logic that drove it, whose own input the logic now drives
set term_count 0
proc add_term {flop master pins driven_pin} {
    lassign [$flop getLocation] x y
    set gate [add_cell $master nodata_term_[incr ::term_count] $x $y]
    set input [[$flop findITerm D] getNet]
    set output [add_net]
    connect_pins $gate [list {*}$pins $driven_pin $input Y $output]
    connect_pins $flop [list D $output]
}
proc register_output {name x y} {
    return [signal_net [nearest_signal [[[register $name] findITerm QN] getNet] $x $y] $x $y]
}
proc register_value {name x y} {
    set signal [nearest_signal [[[register $name] findITerm QN] getNet] $x $y 1]
    lset signal 1 [expr {![lindex $signal 1]}]
    return [signal_net $signal $x $y]
}

# NODATA access decode
# The register block sees bit 8 of the access address set for word 0x00E, so it takes NODATA as a table access.
# No other decode of the block tells 0x00E from 0x10E: no register lies at either, and the table takes the low eight
# bits. The address register's own hold path and the scan chain keep the real bit.
set address [register u_bridge_core.access_address\[8\]]
set address_net [[$address findITerm QN] getNet]
set address_hold [fanin_cells $address D]
set decode_location [$address getLocation]
set bits {}
foreach bit {0 1 2 3 4 5 6 7 9} {
    dict set bits $bit [register_output "u_bridge_core.access_address\[$bit\]" {*}$decode_location]
}
set decode_count 0
proc add_decode {master pins} {
    set gate [add_cell $master nodata_decode_[incr ::decode_count] {*}$::decode_location]
    set output [add_net]
    connect_pins $gate [list {*}$pins Y $output]
    return $output
}
set high [add_decode NAND3x1_ASAP7_75t_R [list A [dict get $bits 9] B [dict get $bits 7] C [dict get $bits 6]]]
set low [add_decode NAND3x1_ASAP7_75t_R [list A [dict get $bits 5] B [dict get $bits 4] C [dict get $bits 0]]]
set ones [add_decode OR3x1_ASAP7_75t_R [list A [dict get $bits 3] B [dict get $bits 2] C [dict get $bits 1]]]
set shown_bit_inverse [add_decode OA31x2_ASAP7_75t_L [list A1 $high A2 $low A3 $ones B1 $address_net]]
set decoded [dict create 0 $shown_bit_inverse]
proc keeps_address {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![dict exists $::cells_before $inst]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI" || [dict exists $::address_hold $inst]} {
            return 1
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [keeps_address [[$inst findITerm Y] getNet]]} {
            return 1
        }
    }
    return 0
}
set decode_loads 0
proc decode_address {net inverted} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![dict exists $::cells_before $inst] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        if {[regexp {^(BUF|INV)} $master] && [keeps_address [[$inst findITerm Y] getNet]]} {
            decode_address [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
            continue
        }
        if {[dict exists $::address_hold $inst]} {
            continue
        }
        if {![dict exists $::decoded $inverted]} {
            dict set ::decoded $inverted [add_decode INVx2_ASAP7_75t_R [list A [dict get $::decoded 0]]]
        }
        $iterm disconnect
        $iterm connect [dict get $::decoded $inverted]
        incr ::decode_loads
    }
}
decode_address $address_net 0
puts "ceco: NODATA decode, $decode_count cells, $decode_loads loads of access_address\[8\] moved to it"

# Table write blocked for NODATA
# request_write takes table_write && !table_nodata, so its input is ANDed with !(table_enable && table_nodata), the
# OR of both registers' inverted outputs.
lassign [$request_write getLocation] x y
add_term $request_write OA21x2_ASAP7_75t_L [list A1 [register_output u_registers.table_enable $x $y] \
    A2 [register_output u_registers.table_nodata $x $y]] B

# Read data select
# For a NODATA read the register takes NODATA, zero-extended, in place of table 0's data.
set read_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend read_flops [register "u_normalizer.table_read_data\[$bit\]"]
}
lassign [centre $read_flops] x y
set read [register_output u_normalizer.request_read $x $y]
set nodata_read [register_output u_normalizer.request_nodata $x $y]
set select_gate [add_cell NOR2x1_ASAP7_75t_R nodata_select $x $y]
set select_nodata [add_net]
connect_pins $select_gate [list A $read B $nodata_read Y $select_nodata]
set keep_gate [add_cell OR2x2_ASAP7_75t_R nodata_keep $x $y]
set keep_table [add_net]
connect_pins $keep_gate [list A $read B $nodata_read Y $keep_table]
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [lindex $read_flops $bit]
    lassign [$flop getLocation] x y
    if {$bit < 16} {
        add_term $flop AO22x1_ASAP7_75t_L [list A1 $select_nodata \
            A2 [register_value "u_normalizer.nodata\[$bit\]" $x $y] B1 $keep_table] B2
    } else {
        add_term $flop AND2x2_ASAP7_75t_L [list A $keep_table] B
    }
}

# Pixel terms
# pix_data takes NODATA where the word is valid and the pixel's count is zero. pix_valid's next state is
# rounded_valid outside reset, so its input net gives that gate, and each lane's zero flag is its scale unit's
# product_zero.
set valid_flop [register u_normalizer.pix_valid]
lassign [$valid_flop getLocation] x y
set valid [[$valid_flop findITerm D] getNet]
set pixel_terms 0
for {set lane 0} {$lane < 4} {incr lane} {
    set pixel_flops {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend pixel_flops [register "u_normalizer.pix_data\[[expr {16 * $lane + $bit}]\]"]
    }
    lassign [centre $pixel_flops] x y
    set zero_gate [add_cell AND2x2_ASAP7_75t_R nodata_zero_$lane $x $y]
    set zero [add_net]
    connect_pins $zero_gate [list A [signal_net [nearest_signal $valid $x $y] $x $y] \
        B [register_value "u_normalizer.gen_scale\[$lane\].u_scale.product_zero" $x $y] Y $zero]
    for {set bit 0} {$bit < 16} {incr bit} {
        set flop [lindex $pixel_flops $bit]
        lassign [$flop getLocation] x y
        add_term $flop AO21x1_ASAP7_75t_L [list A1 $zero A2 [register_value "u_normalizer.nodata\[$bit\]" $x $y]] B
        incr pixel_terms
    }
}
puts "ceco: $pixel_terms pixel terms, [expr {$term_count - $pixel_terms}] terms at other register inputs"

# Clocks and scan enable of the new registers
# The normalizer's new registers take the ungated clk_core leaf of the nearest request register, since the
# normalizer's gated clock stops outside readouts and resets, when NODATA is written. The select bit register takes
# table_write's leaf.
set request_registers {}
dict for {name inst} $registers {
    if {[string match u_normalizer.request_* $name] && ![dict exists $new_registers $name]} {
        lappend request_registers $inst
    }
}
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
dict for {name flop} $new_registers {
    lassign [$flop getLocation] x y
    set clock_from $table_write
    if {[string match u_normalizer.* $name]} {
        set shortest inf
        foreach inst $request_registers {
            lassign [$inst getLocation] request_x request_y
            set distance [expr {abs($request_x - $x) + abs($request_y - $y)}]
            if {$distance < $shortest} {
                set shortest $distance
                set clock_from $inst
            }
        }
    }
    set clock [[$clock_from findITerm CLK] getNet]
    connect_pins $flop [list CLK $clock SE [signal_net [nearest_signal $scan_enable $x $y] $x $y]]
    for {set net $clock} {[$net getName] ne $clock_port} {set net [[$driver findITerm A] getNet]} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            error "ceco: the clock net [$clock getName] of $name is not an ungated clk_core leaf"
        }
    }
}

# Scan
# Each new register goes into the clk_core chain ahead of the chain's flop nearest to it, so the chain keeps its
# order and ends. SDFH inverts, and the shift check counts the inversions of each chain from its netlist.
set chain_flops {}
foreach {in_port out_port} [dict get $scan_chains clk_core] {
    set net [[$block findBTerm $in_port] getNet]
    while {$net ne "NULL"} {
        set next {}
        foreach copy [signal_nets $net] {
            foreach iterm [[lindex $copy 0] getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq {}} {
            break
        }
        lappend chain_flops $next
        set net [[$next findITerm QN] getNet]
    }
}
dict for {name flop} $new_registers {
    lassign [$flop getLocation] x y
    set shortest inf
    foreach inst $chain_flops {
        lassign [$inst getLocation] chain_x chain_y
        set distance [expr {abs($chain_x - $x) + abs($chain_y - $y)}]
        if {$distance < $shortest} {
            set shortest $distance
            set ahead_of $inst
        }
    }
    connect_pins $flop [list SI [[$ahead_of findITerm SI] getNet]]
    connect_pins $ahead_of [list SI [[$flop findITerm QN] getNet]]
}
puts "ceco: [dict size $new_registers] registers stitched into the clk_core chains of [llength $chain_flops] flops"

# Placement and transitions of the new nets
# The new cells take free sites near where they were made, and no cell of the database moves. Each new net is
# then repaired as the post-route ECO repairs long wires, on placement estimates, since nothing of the new logic is
# routed yet, and the repair's buffers are legalized in turn. Where a net crosses a partition they go to its edge,
# so a second round repairs the nets that the first one's buffers stretched.
proc legalize_new_cells {} {
    set moving {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::cells_before $inst]} {
            dict set moving $inst [$inst getLocation]
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst location} $::cells_before {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        if {[$inst getLocation] ne $location} {
            error "ceco: [$inst getName] moved from $location to [$inst getLocation]"
        }
    }
    set travel 0
    dict for {inst location} $moving {
        lassign $location x y
        lassign [$inst getLocation] placed_x placed_y
        set travel [expr {max($travel, abs($placed_x - $x) + abs($placed_y - $y))}]
    }
    return [ord::dbu_to_microns $travel]
}
set travel [legalize_new_cells]
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}
array set margin_keys [list -slew_margin $data_slew_margin]
set slew_margin [rsz::parse_percent_margin_arg -slew_margin margin_keys]
foreach round {1 2} {
    estimate_parasitics -placement
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $clock_nets [$net getName]] && [is_new_net $net]} {
            rsz::repair_net_cmd [get_nets [$net getName]] [sta::distance_ui_sta 60.0] $slew_margin 0
        }
    }
    puts [format "ceco: repair round %d, its buffers legalized within %.1f um" $round [legalize_new_cells]]
}

# Figures
set cells 0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before $inst]} {
        incr cells
        incr flops [regexp {^SDFH} [[$inst getMaster] getName]]
        incr buffers [regexp {^BUF} [[$inst getMaster] getName]]
    }
}
puts "ceco: NODATA added $cells cells: $flops flops, $pixel_terms pixel terms,\
    [expr {$term_count - $pixel_terms}] other register input terms, $buffers buffers ($tap_count taps), $inverter_count inverters"
puts [format "ceco: the edits' cells legalized within %.1f um, no cell of the database moved" $travel]
