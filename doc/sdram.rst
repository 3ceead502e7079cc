SDRAM controller and arbiter
============================

The SDRAM unit drives one 16M × 32 SDR SDRAM (four banks of 8,192 rows of
512 columns) at 100 MHz and shares it between the seven clients of the
SDRAM client port. You find the controller in ``rtl/sdram/sdram_controller.sv``,
its pin registers in ``rtl/sdram/sdram_pins.sv`` and the arbiter in
``rtl/sdram/sdram_arbiter.sv``. The device figures below are assumed from a
typical 512 Mbit ×32 part of speed grade -7, because the board part is not
yet chosen. Check them against its datasheet before layout.

Word addresses
--------------

A 24-bit word address is split as row (bits 23:11), bank (bits 10:9) and
column (bits 8:0). A 512-word page is one row of one bank, and consecutive
pages fall in consecutive banks, so a client that walks through memory
changes bank at every page and the row of the next bank is usually closed
and ready to open.

Device settings
---------------

The mode register is written with 0x037 plus bit 9: full-page read bursts,
sequential, CAS latency 3, single-location writes. A read chunk is one READ
command, ended by BURST TERMINATE or by the READ of the next chunk, which
continues without a gap when it hits an open row. Every write word carries
its own WRITE command, so a write can pause on any word without masking and
needs no terminate.

CAS latency 3 is used because every speed grade supports it at 100 MHz and
its access time is no worse than at latency 2. It costs one cycle per read
chunk, under 3% of a 32-word chunk.

============  ========  =======  ====================================
Figure        Assumed   Cycles   Note
============  ========  =======  ====================================
tRCD          18 ns     2
tRP           18 ns     2
tRAS          42 ns     5        maximum 100 µs, rows close at refresh
tRC           60 ns     6
tWR           14 ns     2        from the last write word
tRFC          66 ns     7
tMRD          2 cycles  2
tRRD          12 ns     2
Refresh       64 ms     700      8,192 rows, one REFRESH per 7 µs
============  ========  =======  ====================================

The controller issues a refresh every 700 cycles. It may defer one by the
chunk in progress and the precharge of every bank, at most 50 cycles, so
the gap between two refreshes never exceeds 7.5 µs against the 7.81 µs of
the specification.

At power-up the controller waits 200 µs with the command inhibited and DQM
high, precharges every bank, gives eight refreshes and sets the mode
register. It then asserts ``ready`` and the arbiter starts accepting
requests. A reset of the sdram domain alone repeats the sequence without the
200 µs wait, so the refresh gap stays short. A flag outside every reset
records that the device has been set up once.

Pin timing
----------

Every SDRAM pin is driven from a register in its I/O cell. The command,
address, mask, data and data-enable registers are ``OFS1P3BX`` and
``OFS1P3DX`` cells, the data inputs ``IFS1P3DX`` cells, each data pin has
its own enable register, and the clock pin is an ``ODDRX1F`` with D0 high and
D1 low clocked by ``sdram_pin_clk``. You can confirm the packing with
``make pack-sdram``, which checks every pin in the packed design.

``sdram_pin_clk`` must run 180 degrees behind ``sdram_clk``. On PLL A with
its VCO at 600 MHz and the divide of 6 for 100 MHz, that is a phase of 3
VCO steps. The budget below is worked for that phase. All figures marked
*a* are assumed.

=================================  =========  ======================
Item                               Value      Source
=================================  =========  ======================
Clock period                       10.0 ns
Clock-to-pin, I/O register         3.0–5.0 ns *a*, -8 grade
Trace, each way                    0.5–1.0 ns *a*, 10 to 15 cm
Skew of clock pin to command pins  ±0.7 ns    *a*, same bank, matched
SDRAM input setup, hold            1.5, 0.8 ns *a*
SDRAM access time at CL 3          5.4 ns     *a*, maximum
SDRAM output hold                  2.7 ns     *a*, minimum
FPGA input setup, hold             1.0, 1.0 ns *a*
=================================  =========  ======================

Commands and write data change at the launch edge plus clock-to-pin, and the
SDRAM clock edge arrives 5.0 ns later with the same clock-to-pin. The setup
margin is 5.0 − 0.7 − 1.5 = 2.8 ns and the hold margin 10.0 − 5.0 − 0.7 −
0.8 = 3.5 ns.

For reads, take the READ launch edge as time zero. The SDRAM sees the READ
at 5.0 ns plus 3.5 to 6.0 ns. Word 0 is valid at the FPGA pin from
5.0 + 6.0 + 20.0 + 5.4 + 1.0 = 37.4 ns at the latest until
5.0 + 3.5 + 30.0 + 2.7 + 0.5 = 41.7 ns at the earliest. The input register
samples it on the edge at 40 ns, four cycles after the launch, with 1.6 ns
of setup margin and 0.7 ns of hold margin. The read tag in the controller is
delayed to match (``READ_CAPTURE`` in ``rtl/sdram/sdram_pkg.sv``). The hold
margin is the tightest figure, so recheck it first when you have the board
delays.

A write may follow a read only once the SDRAM has released the bus, CL
cycles after the burst ends plus its turn-off time of at most 5.4 ns. The
controller therefore waits for the chunk length plus five cycles after the
READ before it drives the data pins.

Arbiter
-------

Each client has one open request. ``req_ready`` is high while the client has
none and the controller is ready, so nothing is accepted in reset or during
power-up. The arbiter serves an open request in chunks of at most 32 words.
A chunk is the longest time the SDRAM is held by one client, so it bounds
how long a higher client waits. A read chunk is issued whole. A write chunk
takes one word per cycle and ends early at the first cycle without write
data, so a slow client never holds the memory.

At every free slot the arbiter picks, in this order:

1. the table stream (client 0) if it has credit,
2. snapshot capture (client 2) if it has credit,
3. the next overdue client in turn, one that has waited 2,048 cycles,
4. the first client that asks, in priority order 0 to 6.

Credit grows while the client has a request open, by 0.7 words per cycle for
client 0 and 0.2 for client 2, and every word granted costs one. It is held
between −32 and 64 words. A client with credit is served at the next free
slot, so its credit is at most one blocking chunk and a refresh above zero,
about 39 words, and at least −32. Over any 1,000 cycles client 0 therefore
receives at least 700 − 39 − 32 = 629 words, and client 2 at least
200 − 45 − 32 = 123 words, against the 600 and 100 that the specification
guarantees.

Clients 1 and 3 to 6 are served by priority while the memory has room. When
clients 0 and 2 both ask without pause, what is left over is at least 1.2%
of the cycles for their access patterns (256-word table reads, 64-word
snapshot writes), a free chunk every 16,000 cycles, and an overdue client
waits for at most the six others. Every client is therefore served within
2,048 + 6 × 16,000 = 98,048 cycles (about 1 ms). In normal operation the
total load is under a fifth of the bandwidth and the waits are far shorter.

Tests
-----

``make test-sdram`` runs the testbench ``tests/sdram/tb_sdram.sv`` on three
seeds. It drives the arbiter and controller with seven random clients
against a behavioural SDRAM model that checks tRCD, tRP, tRAS, tRC, tWR,
tRRD, tRFC, tMRD, the power-up wait, the mode register, the bank state, the
refresh gap and bus contention. The model puts read data on the bus only in
the window of the budget above and garbage outside it, so a wrong capture
offset fails the data check. Each client checks its reads against its own
image of the memory.

==========================================  ===============================
Check                                       Result, seeds 1 to 3
==========================================  ===============================
Reads match the image, random traffic       about 16,000 words, 0 wrong
Table stream, worst 1,000-cycle window      640 words
Snapshot capture, worst window              146 to 160 words over seeds
Longest gap of a lower client               10,000 to 12,500 cycles
Ready after a reset of the domain alone     62 cycles
==========================================  ===============================

The testbench does not model the board delays as distributions. It checks
the read window at its worst-case edges only.
