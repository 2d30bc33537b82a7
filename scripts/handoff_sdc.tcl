# Stand-alone SDC of the hand-off, and its read-back, in sta
#
# HANDOFF_ACTION=write: reads one level of the hand-off folder HANDOFF_DIR (netlist, extraction, Liberty of the
# corner HANDOFF_CORNER: slow, typical, fast), sources the level's constraints with the mode HANDOFF_MODE (func,
# shift) and stepping HANDOFF_STEPPING (A, B) as the sign-off reads them, and writes what the timer then holds to
# HANDOFF_SDC with write_sdc. The port budgets in flow/sdc count from the register whose clock arrival lies
# nearest the mean at the corner loaded, as in the sign-off's session of that corner; the written file names that
# register's clock pin as the reference, with numbers in place of the environment and of the installed sign-off
# helper.
#
# HANDOFF_ACTION=check: a fresh session of the same corner reads the same netlist, extraction and Liberty, then
# HANDOFF_SDC alone, and prints the worst setup and hold slack ("HANDOFF SLACK setup|hold NS").
#
# HANDOFF_LEVEL is sib_part or sib_top; the top reads the partition's Liberty from the same folder.
# A missing file or an error ends the session with an error.

proc handoff_libraries {corner scene} {
    set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set corner_arg [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
            if {$group ne "SEQ"} {
                read_liberty {*}$corner_arg [lindex $files 0]
                continue
            }
            # The kit's clock gates carry the rising edge on an arc that the condition ENA + !ENA * SE disables
            # once test_mode is held at 1, which would leave every gated register unclocked in shift mode. The
            # condition is removed in a temporary copy, as the sign-off's timer and the flat timing check do.
            set channel [open [lindex $files 0]]
            set text [read $channel]
            close $channel
            regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
            set channel [file tempfile mended handoff_sdc.lib]
            puts -nonewline $channel $text
            close $channel
            read_liberty {*}$corner_arg $mended
            file delete $mended
        }
    }
    # The SRAM macros have a typical view only, which serves every corner.
    foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
        read_liberty {*}$corner_arg $lib_dir/$macro.lib
    }
    if {$::handoff_level eq "sib_top"} {
        set view [file join $::handoff_dir sib_part_$corner.lib]
        if {![file exists $view]} {
            error "handoff_sdc: $view is missing"
        }
        read_liberty {*}$corner_arg $view
    }
}

proc handoff_design {corners} {
    set netlist [file join $::handoff_dir $::handoff_level.v]
    if {![file exists $netlist]} {
        error "handoff_sdc: $netlist is missing"
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            handoff_libraries $corner $corner
        }
    } else {
        handoff_libraries [lindex $corners 0] ""
    }
    read_verilog $netlist
    link_design $::handoff_level
    foreach corner $corners {
        set spef [file join $::handoff_dir ${::handoff_level}_$corner.spef]
        if {![file exists $spef]} {
            error "handoff_sdc: $spef is missing"
        }
        if {[llength $corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
}

set handoff_action $::env(HANDOFF_ACTION)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set handoff_level $::env(HANDOFF_LEVEL)
set handoff_sdc [file normalize $::env(HANDOFF_SDC)]
if {$handoff_level ni {sib_part sib_top}} {
    error "handoff_sdc: unknown level $handoff_level"
}

if {$handoff_action eq "write"} {
    set project_root [file normalize [file join [file dirname [info script]] ..]]
    set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
    set ::env(SIB_STEPPING) $::env(HANDOFF_STEPPING)
    foreach name {SDC_NO_DRIVERS FLOW_SCAN_TIMED} {
        unset -nocomplain ::env($name)
    }
    handoff_design [list $::env(HANDOFF_CORNER)]
    set ::clock_tree_built 1
    source [file join $project_root flow sdc $handoff_level.sdc]
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 6 $handoff_sdc
    puts "HANDOFF SDC $handoff_sdc"
} elseif {$handoff_action eq "check"} {
    if {![file exists $handoff_sdc]} {
        error "handoff_sdc: $handoff_sdc is missing"
    }
    set corner $::env(HANDOFF_CORNER)
    handoff_design [list $corner]
    read_sdc $handoff_sdc
    # Session settings that an SDC does not carry, as the sign-off times: on-chip variation, recovery and removal
    # checks on asynchronous pins, and clock gating checks.
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    sta::redirect_string_begin
    check_setup -verbose -no_clock -unconstrained_endpoints
    set untimed [sta::redirect_string_end]
    if {[regexp {There (?:is|are) \d+ (?:unclocked|unconstrained)} $untimed]} {
        puts $untimed
        error "handoff_sdc: endpoints left untimed"
    }
    foreach {side word} {max setup min hold} {
        set slack [sta::worst_slack_cmd $side]
        if {![string is double -strict $slack] || abs($slack) > 1e30} {
            error "handoff_sdc: no $word slack"
        }
        # The library's time unit is the picosecond
        puts [format "HANDOFF SLACK %s %.6f" $word [expr {$slack * 1e9}]]
    }
} else {
    error "handoff_sdc: unknown action $handoff_action"
}
