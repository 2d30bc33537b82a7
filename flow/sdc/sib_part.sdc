# sib_part constraints in ps and fF, for the modes func (default) and shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "sib_part.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "func"} {
    set core_period 952.0
} else {
    set core_period 10000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks clk_core]

# Test controls
if {$mode eq "func"} {
    # Functional mode holds the clock gates' test enable low.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode holds the scan flops on their data input.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode holds the scan inputs low, as they reach only the scan flops' scan inputs.
    set_case_analysis 0 [get_ports scan_in*]
} else {
    # Shift mode holds test_mode high so that every clock gate is open; scan_en stays a timed input.
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# A timing view is written without the driver, which would otherwise be counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# The top spends 55% of the period outside the partition on each side, for a channel register and its wire.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set port_budget [expr {0.55 * $core_period}]
set_input_delay {*}$core_outside -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$core_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_outside -max $port_budget [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The bank macros have a typical view only, so they carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Electrical limits
set_max_transition 150 [current_design]
