`verilator_config
lint_off -file "*/tests/sim/ecp5/*"
lint_off -file "tests/sim/ecp5/*"
