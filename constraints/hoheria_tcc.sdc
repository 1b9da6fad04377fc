# ============================================================================
# hoheria_tcc.sdc : block constraints, modes func and shift
# ============================================================================

# Sign-off sets SIGNOFF_MODE to func or shift. The flow reads this file with
# no mode set: it then times the func clocks with scan_en left free, so that
# placement and repair also see the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "hoheria_tcc.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

set core_period [expr {$mode eq "shift" ? 40.0 : 8.333}]
set axi_period  [expr {$mode eq "shift" ? 40.0 : 16.666}]

create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
create_clock -name axi_clk  -period $axi_period  -waveform [list 0 [expr {$axi_period / 2}]]  [get_ports axi_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk axi_clk}]

# Integration may leave 100 ps of skew between the two clock pins, so every
# transfer between the clocks carries it on top of the common uncertainty.
set_clock_uncertainty -setup 0.35 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.35 -from [get_clocks axi_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  0.15 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold  0.15 -from [get_clocks axi_clk]  -to [get_clocks core_clk]

# ============================================================================
# Mode
# ============================================================================

if {$mode eq "func"} {
  # Functional mode holds the scan muxes on their data inputs.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode lets each clock gate follow its own enable and keeps the
  # reset synchronizers in the path.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # scan_en is left free in shift mode: it carries the shift budget below,
  # so that its paths to the scan flip-flops are timed, the change between
  # shift and capture included.
  # Shift mode holds every clock gate open and passes each reset port
  # straight through its synchronizer.
  set_case_analysis 1 [get_ports test_mode]
  # The tester holds both resets inactive while it shifts.
  set_case_analysis 1 [get_ports {core_rst_n axi_rst_n}]
} else {
  # The flow leaves scan_en free so that shift paths get hold repair, but
  # holds test_mode at 0. It is static, and its reset bypass is only used
  # in shift, where the resets are held inactive.
  set_case_analysis 0 [get_ports test_mode]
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

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

set south_inputs  [get_ports {dig_q*_data[*] dig_q*_valid dig_q*_marker}]
set north_outputs [get_ports {ser_frame[*] ser_valid}]
set axi_inputs    [get_ports -filter "direction == input" s_axi_*]
set axi_outputs   [get_ports -filter "direction == output" s_axi_*]
set reset_inputs  [get_ports {core_rst_n axi_rst_n}]
set mode_inputs   [get_ports {scan_en test_mode}]

# chain 2 is the axi_clk chain, every other chain runs on core_clk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set axi_scan_inputs   [get_ports {scan_in[2]}]
set axi_scan_outputs  [get_ports {scan_out[2]}]

# ============================================================================
# Port budgets, func and flow
# ============================================================================

if {$mode ne "shift"} {
  set_input_delay  {*}$core_outside -max 3.3 [concat $south_inputs [get_ports core_rst_n]]
  set_input_delay  {*}$core_outside -min 0.0 [concat $south_inputs [get_ports core_rst_n]]
  set_output_delay {*}$core_outside -max 4.2 $north_outputs
  set_output_delay {*}$core_outside -min 0.0 $north_outputs

  set_input_delay  {*}$axi_outside  -max 7.5 $axi_inputs
  set_input_delay  {*}$axi_outside  -min 0.0 $axi_inputs
  set_output_delay {*}$axi_outside  -max 7.5 $axi_outputs
  set_output_delay {*}$axi_outside  -min 0.0 $axi_outputs

  set_input_delay  {*}$core_outside -max 3.3 [concat $core_scan_inputs $mode_inputs]
  set_input_delay  {*}$core_outside -min 0.0 [concat $core_scan_inputs $mode_inputs]
  set_output_delay {*}$core_outside -max 4.2 $core_scan_outputs
  set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
  set_input_delay  {*}$axi_outside  -max 3.3 [concat $axi_scan_inputs [get_ports axi_rst_n]]
  set_input_delay  {*}$axi_outside  -min 0.0 [concat $axi_scan_inputs [get_ports axi_rst_n]]
  set_output_delay {*}$axi_outside  -max 4.2 $axi_scan_outputs
  set_output_delay {*}$axi_outside  -min 0.0 $axi_scan_outputs
}

# scan_en changes only in shift mode, whose 40 ns period leaves 24 ns after
# its 16 ns input budget, and func mode holds it at 0. The flow times it at
# the func period with no input delay, so that repair does not buffer its
# fanout into the four partitions for a 3.3 ns budget that it never has
# (run t04: -0.83 ns into u_quadrant3). Sign-off times it in shift mode,
# with the shift budget below.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
}

# ============================================================================
# Port budgets, shift
# ============================================================================

if {$mode eq "shift"} {
  set_input_delay  {*}$core_outside -max 16.0 [concat $south_inputs $core_scan_inputs $mode_inputs]
  set_input_delay  {*}$core_outside -min 0.0  [concat $south_inputs $core_scan_inputs $mode_inputs]
  set_output_delay {*}$core_outside -max 16.0 [concat $north_outputs $core_scan_outputs]
  set_output_delay {*}$core_outside -min 0.0  [concat $north_outputs $core_scan_outputs]

  set_input_delay  {*}$axi_outside  -max 16.0 [concat $axi_inputs $axi_scan_inputs]
  set_input_delay  {*}$axi_outside  -min 0.0  [concat $axi_inputs $axi_scan_inputs]
  set_output_delay {*}$axi_outside  -max 16.0 [concat $axi_outputs $axi_scan_outputs]
  set_output_delay {*}$axi_outside  -min 0.0  [concat $axi_outputs $axi_scan_outputs]
}

# ============================================================================
# Asynchronous resets
# ============================================================================

if {$mode ne "shift"} {
  # Each reset port feeds only the first stage of its domain's synchronizer
  # and has no clock relation. Its path to that stage is bounded by one
  # period of the domain's clock, counted like every other input: from the
  # port's budget above the clock's mean register arrival to the first
  # stage's own clock pin. With -ignore_clock_latency the bound dropped the
  # first stage's latency but kept the mean arrival under the input delay,
  # so that the tree's latency (4.48 ns at the slow corner in run t21) came
  # off the reset's one period. The bound ends at the first stage: without
  # -to it also ended at the test bypass's gate, which test_mode = 0 blocks
  # and which has no clock (run t22: -0.003 ns there, with no capture
  # latency to count).
  foreach {port first_stage period} [list core_rst_n u_core_reset/stage1*/D 8.333 \
                                          axi_rst_n  u_axi_reset/stage1*/D  16.666] {
    set pins [get_pins -quiet $first_stage]
    if {[llength $pins] != 1} {
      error "hoheria_tcc.sdc: [llength $pins] pins match the first stage $first_stage of $port"
    }
    set_max_delay $period -from [get_ports $port] -to $pins
  }

  # The reset ports change at any time relative to the clocks, so a hold
  # check against them has no meaning. The synchronizers resolve them.
  set_false_path -hold -from $reset_inputs
}
