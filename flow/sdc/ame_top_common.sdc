# ============================================================================
# ame_top_common.sdc : top clocks, ports and crossings
# ============================================================================

# sdc_mode is flow, func or scan_shift, set by the file that sources this one
set scan_shift [expr {$sdc_mode eq "scan_shift"}]

# ============================================================================
# Clocks
# ============================================================================

# core_clk
set core_period [expr {$scan_shift ? 10000 : 960}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# fabric_clk
set fabric_period [expr {$scan_shift ? 10000 : 4000}]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 120 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8   [get_clocks fabric_clk]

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
    # Functional mode: scan muxes pass functional data
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizers and clock gates out of bypass
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "scan_shift"} {
    # Shift mode: every scan mux passes scan_in
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: reset synchronizers and clock gates bypassed
    set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Port reference
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# ============================================================================
# core_clk interfaces
# ============================================================================

# Ingress lanes
set lane_inputs [get_ports -filter "direction == input" lane*]
set lane_ready  [get_ports lane*_tready]
set lane_delay  [expr {$scan_shift ? 4000 : 384}]
set_input_delay  {*}$core_outside -max $lane_delay $lane_inputs
set_input_delay  {*}$core_outside -min 0           $lane_inputs
set_output_delay {*}$core_outside -max $lane_delay $lane_ready
set_output_delay {*}$core_outside -min 0           $lane_ready

# Record export
set export_outputs [get_ports {exp_tdata[*] exp_tvalid}]
set export_ready   [get_ports exp_tready]
set export_delay   [expr {$scan_shift ? 4000 : 432}]
set_input_delay  {*}$core_outside -max $export_delay $export_ready
set_input_delay  {*}$core_outside -min 0             $export_ready
set_output_delay {*}$core_outside -max $export_delay $export_outputs
set_output_delay {*}$core_outside -min 0             $export_outputs

# Test controls and scan chains 0 to 38
set core_scan_inputs  [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_scan_delay [expr {0.4 * $core_period}]
set_input_delay  {*}$core_outside -max $core_scan_delay $core_scan_inputs
set_input_delay  {*}$core_outside -min 0                $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0                $core_scan_outputs

# scan_en reaches every scan flop and engine and changes only at the 10 ns
# tester clock, so the flow gives it the shift budget in place of a core
# period, and hold is still repaired on it.
if {$sdc_mode eq "flow"} {
    set_max_delay 6000 -from [get_ports scan_en]
}

# test_mode is held static and is a constant in both sign-off modes.
if {$sdc_mode eq "flow"} {
    set_max_delay 6000 -from [get_ports test_mode]
}

# ============================================================================
# fabric_clk interfaces
# ============================================================================

# AHB-Lite registers
set ahb_inputs  [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set ahb_delay   [expr {$scan_shift ? 4000 : 2000}]
set_input_delay  {*}$fabric_outside -max $ahb_delay $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0          $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_delay $ahb_outputs
set_output_delay {*}$fabric_outside -min 0          $ahb_outputs

# Scan chain 39, the fabric domain's own chain
set fabric_scan_delay [expr {0.4 * $fabric_period}]
set_input_delay  {*}$fabric_outside -max $fabric_scan_delay [get_ports {scan_in[39]}]
set_input_delay  {*}$fabric_outside -min 0                  [get_ports {scan_in[39]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_delay [get_ports {scan_out[39]}]
set_output_delay {*}$fabric_outside -min 0                  [get_ports {scan_out[39]}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# Each reset is referred to its own clock at 0 ps, and the bounds below
# replace the recovery check.
set_input_delay {*}$core_outside   0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]

# In test mode each reset port drives its synchronized reset directly, for
# example into the lanes' tready. Those paths exist in scan_shift alone, so
# outside func they take the shift budget, counted with the output delay.
set reset_bypass_delay [expr {$sdc_mode eq "func" ? 960 : 6000}]

# core_rst_n asserts the core reset synchronizer asynchronously and is
# released through its two stages, so it is bounded to one core period.
set_max_delay 960 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells {u_core_reset_sync.stage*}]

# Every other path from core_rst_n passes the test bypass.
set_max_delay $reset_bypass_delay -ignore_clock_latency -from [get_ports core_rst_n]

# Removal is not checked at an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# The flow leaves test_mode free, so it sees the synchronizer's stages reach
# the lanes' tready and exp_tvalid through a regional copy's test bypass.
# That path needs test_mode low at the synchronizer and high at the copy,
# so it exists in neither sign-off mode, where test_mode is a constant.
if {$sdc_mode eq "flow"} {
    set_false_path -from [get_cells {u_core_reset_sync.stage*}] \
        -to [get_ports {lane*_tready exp_tvalid}]
}

# fabric_rst_n enters the fabric reset synchronizer in the same way.
set_max_delay 960 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_cells {u_fabric_reset_sync.stage*}]

# Every other path from fabric_rst_n but the one below passes the test bypass.
set_max_delay $reset_bypass_delay -ignore_clock_latency -from [get_ports fabric_rst_n]

# Removal is not checked at an asynchronous input.
set_false_path -hold -from [get_ports fabric_rst_n]

# fabric_rst_n also forces ahb_hreadyout and ahb_hresp idle through one
# gate. OpenSTA counts the output delay inside a maximum delay, so the bound
# is the AHB output budget plus the same 960 ps for the gate path.
set_max_delay [expr {$ahb_delay + 960}] -ignore_clock_latency \
    -from [get_ports fabric_rst_n] -to [get_ports {ahb_hreadyout ahb_hresp}]

# ============================================================================
# core_clk and fabric_clk crossings
# ============================================================================

# Handshake data is held until the acknowledge returns, and each request
# passes a two-flop synchronizer. One core period bounds the data's skew
# against its request to less than one receiving cycle.
set_max_delay 960 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The same handshakes and the reset-state synchronizers in the other
# direction, with the same bound.
set_max_delay 960 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
