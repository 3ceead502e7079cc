`verilator_config
lint_off -rule TIMESCALEMOD
lint_off -rule ZERODLY -file "*tests/sim/ecp5/*"
lint_off -rule PROCASSINIT -file "*rtl/link/link_receiver.sv"
lint_off -file "*/tests/sim/ecp5/*"
lint_off -file "tests/sim/ecp5/*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/link_receiver.sv"
