# ============================================================================
# tcc_quadrant.sdc : partition constraints, modes func and shift
# ============================================================================

# Sign-off sets SIGNOFF_MODE to func or shift. The flow reads this file with
# no mode set: it then times the func clocks with scan_en and test_mode left
# free, so that placement and repair also see the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "tcc_quadrant.sdc: unknown mode $mode"
}

# ============================================================================
# Clock
# ============================================================================

set core_period [expr {$mode eq "shift" ? 40.0 : 8.333}]

create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ============================================================================
# Mode
# ============================================================================

if {$mode eq "func"} {
  # Functional mode holds the scan muxes on their data inputs.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode lets each clock gate follow its own enable.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode holds every clock gate open through its test enable.
  # scan_en is left free: it carries the shift budget below, so that its
  # paths to the scan flip-flops are timed, the change between shift and
  # capture included.
  set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Repair aims 20% under the kit's transition limit of 2.507 ns, and a
# routed address net still reached 2.586 ns at sign-off (run p1), while
# sg13g2_buf_1 drivers in the reset network ran at 1.6 ns. The flow holds
# every net to 1.2 ns. Sign-off keeps the kit's limit.
if {$mode eq "flow"} {
  set_max_transition 1.2 [current_design]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set south_inputs [get_ports {dig_data[*] dig_valid dig_marker}]
set cfg_inputs   [get_ports {cfg_run cfg_req cfg_we cfg_sel_coef cfg_lane[*] cfg_addr[*] cfg_wdata[*] cfg_wstrb[*]}]
set reset_input  [get_ports rst_sync_n]
set north_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_busy cell_valid cell_marker cell_sum_e[*] cell_sum_et[*]}]
set scan_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# ============================================================================
# Port budgets, func and flow
# ============================================================================

if {$mode ne "shift"} {
  set_input_delay  {*}$outside -max 4.0 $south_inputs
  set_input_delay  {*}$outside -min 0.0 $south_inputs
  set_input_delay  {*}$outside -max 4.5 $cfg_inputs
  set_input_delay  {*}$outside -min 0.0 $cfg_inputs
  set_input_delay  {*}$outside -max 3.0 $reset_input
  set_input_delay  {*}$outside -min 0.0 $reset_input
  set_input_delay  {*}$outside -max 4.5 $scan_inputs
  set_input_delay  {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max 4.5 $north_outputs
  set_output_delay {*}$outside -min 0.0 $north_outputs
  set_output_delay {*}$outside -max 4.5 $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}

# ============================================================================
# Port budgets, shift
# ============================================================================

if {$mode eq "shift"} {
  set shift_inputs  [get_ports -filter "direction == input" {dig_* cfg_* rst_sync_n scan_* test_mode}]
  set shift_outputs [all_outputs]
  set_input_delay  {*}$outside -max 16.0 $shift_inputs
  set_input_delay  {*}$outside -min 0.0  $shift_inputs
  set_output_delay {*}$outside -max 16.0 $shift_outputs
  set_output_delay {*}$outside -min 0.0  $shift_outputs
}
