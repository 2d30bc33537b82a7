# Flat timing of sib_top with its four partitions, in sta, from each level's sign-off netlist and parasitics

set project_root [file normalize [file join [file dirname [info script]] ..]]

# A missing file or an error fails the check, as a negative slack does.
proc flat_timing {project_root} {
    set mode $::env(SIGNOFF_MODE)
    set corner $::env(FLAT_CORNER)
    set part_out [file normalize $::env(FLAT_PART)]
    set top_out [file normalize $::env(FLAT_TOP)]
    set report [file normalize $::env(FLAT_REPORT)]
    set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM

    # Libraries of the corner
    # The kit's clock gates have a falling-only arc from CLK to GCLK with the condition ENA + !ENA * SE. With
    # test_mode at 1 the condition is true, and the timer then disables the gate's unconditional arc, which carries
    # the rising edge. In shift mode every gated register lost its clock, so the condition is removed before reading.
    set corner_tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]]
            if {$group ne "SEQ"} {
                read_liberty [lindex $files 0]
                continue
            }
            set channel [open [lindex $files 0]]
            set text [read $channel]
            close $channel
            regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
            set channel [file tempfile mended flat_timing.lib]
            puts -nonewline $channel $text
            close $channel
            read_liberty $mended
            file delete $mended
        }
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
        read_liberty $lib_dir/$macro.lib
    }

    # Both netlists, linked at the top
    read_verilog $part_out/layout/final.v
    read_verilog $top_out/layout/final.v
    link_design sib_top

    # Parasitics, each partition copy by its path
    read_spef $top_out/parasitics/$corner_tag.spef
    set partitions [get_cells -filter "ref_name == sib_part" *]
    if {[llength $partitions] != 4} {
        error "flat_timing: [llength $partitions] partitions found, 4 expected"
    }
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $part_out/parasitics/$corner_tag.spef
    }

    # Constraints: the top's sign-off's own, as its timer had them in this mode and corner (in ns)
    # The port budgets count from the mean clock arrival at the top's registers. The top's constraints, read again
    # on the flat netlist, take the mean over the partitions' registers too, which the tree clocks later, and timed the
    # top's output ports against that: -27.0 ps of hold at pix_data[22] (r22), a budget the top was not built to.
    set sdc $top_out/timing/$mode/$corner_tag/effective.sdc
    if {![file exists $sdc]} {
        error "flat_timing: $sdc is missing"
    }
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $sdc
    set_cmd_units -time ps -capacitance fF -resistance kohm
    set_propagated_clock [all_clocks]

    # Endpoints left untimed
    # An endpoint with no clock or no constraint is not timed at all, so any of them fails the check.
    sta::redirect_string_begin
    check_setup -verbose -no_clock -unconstrained_endpoints
    set untimed_text [sta::redirect_string_end]
    set untimed 0
    foreach {-> count} [regexp -all -inline {There (?:is|are) (\d+) (?:unclocked|unconstrained)} $untimed_text] {
        incr untimed $count
    }
    if {$untimed} {
        error "flat_timing: $mode $corner leaves $untimed endpoints or register pins untimed"
    }

    # Slack
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set channel [open $report w]
    puts $channel [format "flat %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup [total_negative_slack -max] $hold]
    close $channel
    report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -violators >> $report
    set line [format "flat_timing: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
        error "$line"
    }
    puts "$line passed"
}

if {[catch {flat_timing $project_root} message]} {
    puts "flat_timing: FAIL $message"
    exit 1
}
exit 0
