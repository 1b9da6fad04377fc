// ============================================================================
// lint.vlt : lint waivers for kit and cell models
// ============================================================================

`verilator_config

// kit memory model
lint_off -file "*/sg13g2_sram/verilog/*"

// The latch in the behavioural clock gate model reads GATE level-sensitively,
// which Verilator reports on every register that also feeds a gate enable.
lint_off -rule SYNCASYNCNET
lint_off -file "*/tb/models/*"
