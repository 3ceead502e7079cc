`verilator_config
// The top pointer bit of the shared FIFO cell's read address is not needed for the memory
lint_off -rule UNUSEDSIGNAL -file "*rtl/common/async_fifo.sv" -match "*rd_binary_next*"
