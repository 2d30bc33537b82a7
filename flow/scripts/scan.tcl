# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and Vt

source [file join [file dirname [info script]] load.tcl]
read_db [stage_file orfs/results/asap7/$design/base/1_synth.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm $scan_enable_port]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $scan_enable
}

# Swap
# The masters differ in their pin count, so odb cannot swap them in place: each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Report
set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQ} [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan: $swapped flops swapped to SDFH, $left plain DFFHQ flops left"
if {$left} {
    error "scan: $left flops have no scan twin"
}
save_stage 2_1_scan
