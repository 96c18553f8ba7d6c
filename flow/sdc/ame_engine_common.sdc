# ============================================================================
# ame_engine_common.sdc : engine clock and port budgets
# ============================================================================

# sdc_mode is flow, func or scan_shift, set by the file that sources this one.
set scan_shift [expr {$sdc_mode eq "scan_shift"}]

# ============================================================================
# Clock
# ============================================================================

set core_period [expr {$scan_shift ? 10000 : 960}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Drive, load and derates
# ============================================================================

# The timing model is written without a driver, because write_timing_model
# would add the clock port's driver to every arc of the view.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The fakeram views are typical only, so they carry 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ============================================================================
# Test mode
# ============================================================================

# The flow leaves both free, so that shift paths get hold repair.
if {$sdc_mode eq "func"} {
    # Functional data through the scan muxes
    set_case_analysis 0 [get_ports scan_en]
    # Test bypasses off
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "scan_shift"} {
    # scan_in through every scan mux
    set_case_analysis 1 [get_ports scan_en]
    # Test bypasses on
    set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Port reference
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ============================================================================
# core_clk interfaces
# ============================================================================

# Ingress lane from the register slice below the engine
set lane_inputs [get_ports -filter "direction == input" in_*]
set lane_delay  [expr {$scan_shift ? 2000 : 192}]
set_input_delay {*}$outside -max $lane_delay $lane_inputs
set_input_delay {*}$outside -min 0           $lane_inputs

# Ingress ready to the same slice
set ready_delay [expr {$scan_shift ? 4000 : 384}]
set_output_delay {*}$outside -max $ready_delay [get_ports in_tready]
set_output_delay {*}$outside -min 0            [get_ports in_tready]

# Record stream across the north strip to the merger
set record_outputs [get_ports -filter "direction == output" rec_*]
set record_delay   [expr {$scan_shift ? 6000 : 576}]
set_output_delay {*}$outside -max $record_delay $record_outputs
set_output_delay {*}$outside -min 0             $record_outputs
set_input_delay  {*}$outside -max $record_delay [get_ports rec_tready]
set_input_delay  {*}$outside -min 0             [get_ports rec_tready]

# Keyword table broadcast from the west end of the north strip
set table_delay [expr {$scan_shift ? 6000 : 576}]
set_input_delay {*}$outside -max $table_delay [get_ports cfg_*]
set_input_delay {*}$outside -min 0            [get_ports cfg_*]

# Event pulses to the counters at the west end of the north strip
set event_delay [expr {$scan_shift ? 6000 : 576}]
set_output_delay {*}$outside -max $event_delay [get_ports evt_pulse*]
set_output_delay {*}$outside -min 0            [get_ports evt_pulse*]

# Registered reset from the top
set reset_delay [expr {$scan_shift ? 4000 : 384}]
set_input_delay {*}$outside -max $reset_delay [get_ports core_rst_n]
set_input_delay {*}$outside -min 0            [get_ports core_rst_n]

# Test controls, shared by all four engines
set test_delay [expr {$scan_shift ? 7000 : 672}]
set_input_delay {*}$outside -max $test_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0           [get_ports {scan_en test_mode}]

# scan_en reaches every scan flop and changes only at the 10 ns tester
# clock, and test_mode is held static, so the flow gives both the shift
# mode's budget (its input delay of 7 ns against 10 ns) in place of 258 ps.
# Hold is still repaired on them.
if {$sdc_mode eq "flow" && !([info exists ::timing_model_view] && $::timing_model_view)} {
    set_max_delay [expr {$test_delay + 10000 - 7000}] -from [get_ports {scan_en test_mode}]
}

# Scan chains from the top's pins above the engine
set scan_delay [expr {$scan_shift ? 6000 : 576}]
set_input_delay  {*}$outside -max $scan_delay [get_ports scan_in*]
set_input_delay  {*}$outside -min 0           [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0           [get_ports scan_out*]
