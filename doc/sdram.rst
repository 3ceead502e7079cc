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

``sdram_pin_clk`` lags ``sdram_clk`` by 4.75 VCO periods of PLL A, which
is 7.92 ns (``CLKOS2_CPHASE`` 9 and ``CLKOS2_FPHASE`` 6 against a divider of
6). The controller samples word 0 of a read on the edge four cycles after the
READ leaves its register (``READ_CAPTURE`` in ``rtl/sdram/sdram_pkg.sv``).
Take that launch edge at the I/O registers as time zero. Figures marked *a*
are assumed, and the others come from the speed grade 8 timing data that
nextpnr reads from the Trellis database.

===================================  ===============  =========================
Item                                 Value            Source
===================================  ===============  =========================
Clock period                         10.0 ns
Pin clock lag                        7.917 ns         PLL A settings
Output register clock-to-out         1.018 ns         ``IOLOGIC`` ``OREG``
ODDRX1F clock-to-out                 0.739–0.743 ns   ``IOLOGIC`` ``ODDRX1F``
Output buffer, LVCMOS33              1.819–2.193 ns   ``PIO`` ``PADDO``–``PAD``
Input buffer, LVCMOS33               0.921–0.970 ns   ``PIO`` ``PAD``–``PADDI``
Input register setup, hold           0.317, 0.258 ns  ``IOLOGIC`` ``IREG``
Pin clock tree against SDRAM clock   ±0.3 ns          *a*, both on primary nets
Board trace, each way                0.25–0.50 ns     *a*, 4 to 7.5 cm
Clock trace against command traces   ±0.1 ns          *a*, matched lengths
SDRAM input setup, hold              1.5, 0.8 ns      *a*, -7 grade
SDRAM access time at CL 3            5.4 ns           *a*, maximum
SDRAM output hold                    2.5 ns           *a*, minimum
===================================  ===============  =========================

The SDRAM clock edge arrives 2.508 ns to 3.736 ns after the pin clock
edge, and commands and write data between
3.087 ns and 3.561 ns after the launch edge, both including the board. The
output buffer range is treated as a mismatch between pins, which is
pessimistic.

Commands and write data
   Setup is worst with the command slow and the clock fast,
   7.917 + 2.508 − 3.561 − 1.5 = 5.36 ns. Hold is worst with the command
   fast and the clock slow, 10.0 + 3.237 − 7.917 − 3.736 − 0.8 = 0.78 ns
   (the fast command trace is taken 0.1 ns shorter than the clock trace).

Read data
   The SDRAM drives word 0 from tAC after its third clock edge after the
   READ until tOH after its fourth. On the slow corner the data and the
   input register setup need 7.917 + 3.736 + 20.0 + 5.4 + 0.5 + 0.970 +
   0.317 = 38.84 ns, so the edge at 40 ns has 1.16 ns of setup. On the fast
   corner the word holds until 7.917 + 2.508 + 30.0 + 2.5 + 0.25 + 0.921 −
   0.258 = 43.84 ns, which leaves 3.84 ns of hold.

Zero delay
   A simulation with ideal pins and board (the top-level testbench) sees
   the word from 33.32 ns to 40.42 ns, so the same edge has 0.42 ns of hold
   there, and commands have 1.28 ns of hold.

The phase was chosen as the smallest step that keeps the zero-delay hold
above 0.4 ns, because every later step takes 0.21 ns from the command hold
and the read setup of the board. With the board alone, a lag of about
6.4 ns would balance the margins at about 2.3 ns. Move the phase there once
the top-level testbench models the pin and board delays. The tightest
figures are the command hold and the read setup, so recheck both first when
you have the routed board. A board trace longer than 0.5 ns each way takes
the read setup below 0.7 ns.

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
refresh gap, bus contention and the setup and hold of every input pin. The
model drives read data from tAC to tOH of the datasheet figures above and
garbage outside that window, and it releases the bus tHZ (5.4 ns) after the
last word. The traces between controller and model are transport delays set
to one corner of the budget per seed: seed 1 has the fast read path with
slow commands, seed 2 the slow read path with fast commands, and seed 3 has
no delay at all. The input register setup is added to the slow read path
and its hold taken from the fast one. A wrong capture offset or pin clock
phase therefore fails the data or pin check. Each client checks its reads
against its own image of the memory. You can override the corner with
``+corner=`` and the pin clock lag with ``+pin_lag_ns=``.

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
the read window at its worst-case edges only. With ``+pin_lag_ns=`` the data
check fails at 5.0 ns on seed 3 and at 4.0 ns on seed 1, and the pin check
fails at 8.8 ns on seed 2 and at 9.5 ns on seed 3.
