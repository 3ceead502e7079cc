`verilator_config

// Lint the beam sources of the testbench under the beam unit's own rules
lint_off -rule UNUSEDSIGNAL -file "*rtl/beam/*"
