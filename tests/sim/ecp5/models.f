tests/sim/ecp5/EHXPLLL.sv
tests/sim/ecp5/IDDRX1F.sv
tests/sim/ecp5/ODDRX1F.sv
tests/sim/ecp5/DELAYF.sv
tests/sim/ecp5/DELAYG.sv
tests/sim/ecp5/io_registers.sv
tests/sim/ecp5/io_buffers.sv
tests/sim/ecp5/clock_buffers.sv
