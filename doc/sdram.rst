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
tRCD          20 ns     3        ACTIVE to the access as issued
tRP           20 ns     3        two cycles leave no margin
tRAS          42 ns     5        maximum 100 µs, rows close at refresh
tRC           63 ns     7
tWR           14 ns     2        from the last write word
tRFC          63 ns     7
tMRD          2 cycles  2
tRRD          14 ns     2
Refresh       64 ms     700      8,192 rows, one REFRESH per 7 µs
============  ========  =======  ====================================

Each figure takes whole 10 ns cycles with room for a clock that runs fast.
Two cycles for 20 ns would hold only at exactly 100 MHz, so tRP and tRCD
take three (see `Command timing proof`_). ``T_RCD`` counts from the ACTIVE
to the READ or WRITE as the controller issues them. The access is issued a
cycle after the tRCD wait of its bank ends, because the condition that
starts it is registered, so the wait loads ``T_RCD`` − 2. The RTL of release
2.0 loaded ``T_RCD`` − 1, which put every access four cycles (40 ns) after
its ACTIVE and cost a cycle at every row change.

The controller fails at elaboration if ``T_RCD`` is under two cycles, if a
figure does not fit the three-bit bank timers, or if the restart counter
cannot hold ``T_RFC``. That counter is sized from ``T_RFC``, and
``make lint-sdram`` lints a copy whose counter is a bit short and fails
unless the copy stops with the message
``restart_count is too narrow to hold T_RFC``. Note that the Verilator
builds of the testbenches turn off fatal warnings, so in them the message
is a warning only.

The controller issues a refresh every 700 cycles. It may defer one by the
chunk in progress and the precharge of every bank, at most 51 cycles, so
the gap between two refreshes never exceeds 7.51 µs against the 7.81 µs of
the specification.

At power-up the controller waits 200 µs with the command inhibited and DQM
high, precharges every bank, gives eight refreshes and sets the mode
register. It then asserts ``ready`` and the arbiter starts accepting
requests. A reset of the sdram domain alone repeats the sequence without the
200 µs wait, so the refresh gap stays short, but holds its first command
for tRFC after the reset (``restart_count``), because the reset may end
just after a REFRESH.
A flag outside every reset records that the device has been set up once.

Pin timing
----------

Every SDRAM pin is driven from a register in its I/O cell. The command,
address, mask, data and data-enable registers are ``OFS1P3BX`` and
``OFS1P3DX`` cells, the data inputs ``IFS1P3DX`` cells, each data pin has
its own enable register, and the clock pin is an ``ODDRX1F`` with D0 high and
D1 low clocked by ``sdram_pin_clk``. You can confirm the packing with
``make pack-sdram``, which checks every pin in the packed design.

The I/O cells sit in one column at the edge of the die, so the last route
into them is long (about 2 ns on the full device). The controller therefore
decides every command a cycle ahead. Each command has an issue flag, a
register set from the next state of the controller exactly in the cycle
that issues the command, and the pin values are formed from these flags, the
current chunk and the write data alone. The flags exclude each other, so a
command line is the NOR of the flags of the commands that pull it low. A
WRITE is the one command decided in its own cycle, from ``write_take`` and
the arbiter's ``write_valid``, both registers. No more than three logic cells
lie between a register and a pin register, against seven before, and
``make pack-sdram`` fails if any pin register of the synthesized netlist has
more. The command sequence on the pins is unchanged cycle for cycle.

``sdram_pin_clk`` lags ``sdram_clk`` by 4.75 VCO periods of PLL A, which
is 7.92 ns (``CLKOS2_CPHASE`` 9 and ``CLKOS2_FPHASE`` 6 against a divider of
6). The controller samples word 0 of a read on the edge four cycles after the
READ leaves its register (``READ_CAPTURE`` in ``rtl/sdram/sdram_pkg.sv``).
The budget of these pins, with its device figures, its assumed board and
SDRAM figures and the reason for the phase, is in the SDRAM section of
`Input and output timing <io_timing.rst>`__.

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
takes one word per cycle and ends at the first cycle without write data
after its first, so a slow client never holds the memory.

Every path between a client, the arbiter and the controller starts and ends
in a register of one of them, and no path crosses more than one unit
boundary. The arbiter keeps each request in registers and grants from those
registers. The flags that the grant reads (eligible, overdue, overdue in
turn) are registered from the next request state, so the grant never starts
at the open-request register, which drives ``req_ready`` and is placed near
its client. The grant is registered, and the chunk offered to the controller
is registered again from it. The controller takes the offer into a one-chunk
buffer while the current chunk runs, so the arbitration latency is hidden
behind the running chunk. Write data passes through a two-word skid buffer
per client, and the controller takes it from the head of the buffer that
belongs to the running write chunk. Read data and its client strobe are
registered in the arbiter on their way to the client.

================  ===========  ==================================================
Chunk port        Driven by    Meaning
================  ===========  ==================================================
``chunk_valid``   arbiter      Offer, registered. Withheld for two cycles after a
                               take, until the grant has seen the request advance
``chunk_ready``   controller   Register, high while the chunk buffer is empty and
                               the device is set up. A chunk is taken in every
                               cycle with both high
``write_valid``   arbiter      Register, the running write chunk has a word in
                               its skid buffer (``write_data``, ``write_mask``)
``write_take``    controller   Register, high in every access cycle of a write
                               chunk. A word passes in every cycle with both high
``write_end``     controller   Register, the write chunk ended a cycle earlier
``write_client``  controller   Client of the current chunk
``read_valid``    controller   Word in the input register, tagged ``read_client``
================  ===========  ==================================================

The arbiter follows the write chunks from the same registers that the
controller decides on. Both end a chunk on its last word, or on a cycle of
``write_take`` without ``write_valid`` after its first access cycle, so
neither needs the other's decision. ``write_end`` and ``write_client`` are
compared with the arbiter's own record by the testbench only.

A client's ``wr_ready`` is high only while the client has a write chunk
taken, its skid buffer has room, and fewer words have been handed over than
the chunk holds. It is low while the chunk has started and the buffer is
empty, because that cycle can end the chunk. Every word taken by ``wr_ready``
therefore belongs to a chunk that is already taken, and it reaches the
SDRAM before any chunk taken later. A request accepted after the last
``wr_ready`` of a write reads the new data, whatever the two clients'
priorities. This is the rule that the slot writer and the table checker rely
on, and it replaces the older one, in which ``wr_ready`` marked the cycle of
the WRITE command.

At every free slot the arbiter picks, in this order:

1. the table stream (client 0) if it has credit, unless four chunks have
   been taken since the last chunk of client 2 and client 2 asks with
   credit,
2. snapshot capture (client 2) if it has credit,
3. the next overdue client in turn, one that has waited 2,048 cycles,
4. the first client that asks, in priority order 0 to 6.

A write client asks once ``wr_valid`` has been high for a cycle, so that no
chunk starts without data. The count of chunks since the last chunk of
client 2 takes in the chunks of every other client and stops at four.

Credit grows while the client has a request open, by 0.7 words per cycle for
client 0 and 0.2 for client 2. A read costs its words when its chunk is
taken and a write costs each word as it passes, and the charge reaches the
credit register two cycles after the take or three after the word. Credit is
held between −32 and 64 words and stops growing at 64. Over any 1,000 cycles
in which its credit stays below 64, a client therefore receives the credit
it earned, less the credit it holds at the end of the window, less 32 words
at most for the credit it lacked at the start.

A chunk that changes rows lasts 40 cycles from the controller's take to its
next take: a cycle for the BURST TERMINATE of the read before it, a cycle to
take the chunk, tRP from PRECHARGE to ACTIVE, three cycles from ACTIVE to
the first access and 32 words. A chunk that continues a read burst in an
open row lasts 32 cycles, and no chunk lasts longer than 40, whatever its
length. A refresh adds 7 cycles between two chunks that change rows, and 15
when it splits a read burst in an open row, because the next chunk must
then open its row again.

Table stream
~~~~~~~~~~~~

At worst client 0's credit turns positive just as another client's chunk
fills the buffer, and the running chunk changes rows and is followed by a
refresh, so the controller takes its next chunk 45 cycles later. If the
chunk in the buffer is not the fourth since the last chunk of client 2,
client 0's offer is taken in the next cycle and charged two cycles after
that, so client 0 earns for at most 48 cycles and holds at most 0.7 × 48 =
33.6 words. A chunk that follows at once adds credit only when a refresh
stretches it to 48 cycles, so while client 0 keeps every slot it holds at
most 33.6 + 1.6 = 35.2 words.

When four chunks have passed client 2 and it asks with credit, its chunk
takes the buffer first, and client 0's offer is taken when that chunk
starts. If the fourth chunk was another client's, client 0 then earns for
45 + 40 + 3 = 88 cycles and holds at most 0.7 × 88 = 61.6 words. If it was
client 0's own, the next charge of client 0 comes two chunks after its last
one. For the table stream's 256-word reads these two chunks continue a read
burst or one of them opens a row, so with a refresh they last at most 79
cycles (32 + 32 + 15, or 32 + 40 + 7), and client 0 holds at most
35.2 − 32 + 0.7 × 79 = 58.5 words. Both stay below the limit of 64. Its
request is closed for one cycle in every 256 words, which costs at most 2.8
words of earnings in a window. Over any 1,000 cycles client 0 therefore
receives at least 700 − 2.8 − 61.6 − 32 = 603.6 words.

This bound is for the table stream's 256-word reads. With 32-word reads
that each open a row, every chunk of client 0 lasts 40 cycles and earns
only 28 of the 32 words it costs, so client 0 cannot keep its share while
client 2 takes every fifth slot. The testbench measures 608 words in that
case.

Snapshot capture
~~~~~~~~~~~~~~~~

Without the count, client 0 keeps every slot for as long as its own credit
stays positive, so the wait of client 2 depended on the table stream's read
length. With 32-word reads that each open a row, client 0's credit falls by
only 4 words a chunk, and client 2 received 64 to 69 words in a window on
the RTL of release 2.0 (96 with the present tRCD on seed 1), below the 100
of the specification. With the count, at most four chunks of any length
pass client 2 while it asks with credit. The longest wait comes right after
a chunk of its own:

=============================================================  ======
Wait of client 2 with credit, from its last word to the next   Cycles
=============================================================  ======
Chunk that took the buffer when its own chunk started          40
Three more chunks, up to four since its own                    120
A refresh between two of them                                  7
Row change of its next chunk, up to the first WRITE            7
Total                                                          174
=============================================================  ======

When its credit turns positive after four chunks have passed it, client 2
waits at most for the credit, grant and offer registers, the running chunk,
the chunk in the buffer, a refresh and its own row change, 3 + 40 + 40 + 7
+ 7 = 97 cycles.

The words of client 2 in a window follow from the time between its chunks,
and its credit is used only to bound that time. The bound therefore covers
the cycles in which its credit sits at the limit of 64 words, a fifth of the
testbench run with 32-word table reads. Client 2 writes each 64-word request
in two chunks of 32 words, one word a cycle. From the end of one chunk to
the end of the next at most 174 + 32 = 206 cycles pass while it keeps
credit. A chunk taken without credit can leave it at −32 words. It then
earns for up to 160 cycles before it asks with credit, by which time four
chunks have passed it, so its next chunk ends within 160 + 97 + 32 = 289
cycles. The 57.8 words earned over that gap leave client 2 at least −6.2
words after that chunk, and the gap after it is again at most 206 cycles.
Any 1,000 cycles in which client 2 asks therefore hold four of its chunks
whole, because even a window that opens inside a chunk sees the fourth
whole chunk end within 32 + 289 + 3 × 206 = 939 cycles. That is 128 words
against the 100 of the specification, for any read length of the table
stream.

Clients 1 and 3 to 6 are served by priority while the memory has room. When
clients 0 and 2 both ask without pause, what is left over is at least 1.2%
of the cycles for their access patterns (256-word table reads, 64-word
snapshot writes), a free chunk every 16,000 cycles, and an overdue client
waits for at most the six others. Every client is therefore served within
2,048 + 6 × 16,000 = 98,048 cycles (about 1 ms). In normal operation the
total load is under a fifth of the bandwidth and the waits are far shorter.

Latency and bandwidth
---------------------

The registers on the unit boundaries add cycles between a request and the
SDRAM, but not between chunks. The table gives the latencies on an idle
memory with every row closed, in sdram cycles from the edge that accepts the
request or word, measured by the testbench on both designs. The READ or
WRITE follows three cycles after the ACTIVE, as it did before commit
58c3269, and no figure of the table depends on it.

==============================  ======  =====  ===========================================
Latency                         Before  Now    Added by
==============================  ======  =====  ===========================================
Read request to ACTIVE          3       5      Registered grant, chunk buffer
Write request to ACTIVE         3       6      As for reads, and ``wr_valid`` registered
Write request to first word     6       5      None, the skid buffer takes words before
taken by ``wr_ready``                          the access
Word taken to its WRITE         0       1      Skid buffer
READ to ``rd_valid``            5       6      Read data register
==============================  ======  =====  ===========================================

The accepting edge writes the open-request registers of a read. The next
four edges write the grant, the offer, the controller's chunk buffer and its
current chunk, and the fifth writes the ACTIVE into the pin registers. A
write waits one more cycle, because the arbiter sees ``wr_valid`` through a
register before it grants. A read word is in the input register
``READ_CAPTURE`` + 1 = 5 cycles after the READ and is registered once more
in the arbiter.

The bandwidth budget of the specification (340 MB/s usable, 32-word chunks
that each open a row) does not change. While a chunk runs, the next one is
granted, offered and buffered, so the state machine finds it waiting when
the chunk ends, and a read chunk that hits an open row still continues
without a gap. The added cycles matter only in three cases, none of which
the budget counts:

* A memory that has been idle answers the first request two or three cycles
  later, as in the table above.
* Takes are at least three cycles apart, so chunks of one or two words can
  leave a cycle between them.
* A write chunk whose client has no word ready in its first access cycle
  waits that cycle before it ends.

The testbench measures the worst 1,000-cycle windows of clients 0 and 2
and the gaps of the lower clients under load (see `Tests`_). The windows
of client 0 are as before. Those of client 2 and the gaps are longer than
before on the present RTL, which also has the three-cycle tRP and tRCD, and
both stay within their bounds.

Timing
------

The SDRAM clock closes at 100 MHz on the device only if each unit reaches
about 133 MHz alone. ``make ooc-sdram`` places and routes the controller
with the arbiter, and the table checker, out of context with the static
placer of the full design, and checks every clock against its target
(133 MHz for sdram, 160 MHz for the checker's core side). The client ports
of the arbiter are top-level ports there, so the paths into the client
units are not timed, but each starts or ends in a register of the arbiter.

A block RAM of the ECP5 needs 4.26 ns from its clock to its data output
when its output register is not used, and Yosys does not map that register.
Every block RAM read in the table checker therefore goes straight into a
fabric register. The code counters are nine block RAMs, one per 32 beams,
each with its own output register, and the bank select follows those
registers. This also lets the static placer settle. It legalises the block
RAMs only once fewer than 15% of them overlap, and with a single read
multiplexer behind the nine banks two of them stayed on one spot (18% of 11)
for as long as the placer ran. The checker's other long paths were split
over two cycles where the checks allow it: the length tests of a commit when
it is held, the header and boundary judgements a cycle before the result,
the place of each word in the image at its pop, the record compares a cycle
before the FIFO model uses them, the refill of the FIFO model over two
states, the header, aperture table and initial aperture checks from a second
copy of the word register, and the initial aperture lookup over two cycles.
The pop of the input FIFO reads only registers, because its empty flag is a
register and the room is taken from a count of requested words.

==================  =====  ==========  ===========  ========  ===========  ======================================
Unit                Clock  Before      After        Logic ns  Routing ns   Worst path after
==================  =====  ==========  ===========  ========  ===========  ======================================
Controller,         sdram  125.2 MHz   147.8 MHz    2.94      4.08         Table credit to itself, in the arbiter
arbiter
Table checker       sdram  103.3 MHz   171.1 MHz    4.44      1.40         Code counter bank RAM to its output
                           (heap)                                          register
Table checker       core   215.5 MHz   191.1 MHz    1.12      3.21         Commit slot to the commit crossing
                           (heap)
==================  =====  ==========  ===========  ========  ===========  ======================================

Before the change the worst path of the controller ran from the open request
through the grant into the offered length (2.15 ns logic, 5.83 ns routing),
and that of the checker from the FIFO model's gap through the refill
multiply into the counter write data (5.47 ns logic, 4.22 ns routing). The
static placer did not settle the old checker. The controller with the
arbiter uses 1,744 LUT4 and 248 CCU2C against 2,687 and 188 before, and
1,460 flip-flops against 809. The skid buffers of clients that never write
are removed when the whole design is synthesized. The checker uses 2,556
LUT4, 539 CCU2C, 2,454 flip-flops and 11 DP16KD.

The paths into the pin registers are not timed out of context, because the
stand-ins for the I/O registers are placed next to the logic. On the full
device the worst of them ran from a controller state register through ten
logic cells of the command decision into ``sdram_ras_n``, and two more came
from a skid buffer of snapshot capture through ``write_valid`` into
``sdram_cas_n`` and the data enables. With the issue flags of `Pin timing`_
and ``write_valid`` registered in the arbiter, every such path starts at a
register of the controller or the arbiter and passes through at most three
logic cells. The decision itself now ends in the issue flags, next to the
logic that computes it. The figures below are from the netlist of
``make pack-sdram`` and from ``make ooc-sdram``.

=====================================  ===============  ===============
Measure                                Before           After
=====================================  ===============  ===============
Logic cells into a pin register, most  7                3
Pin registers over three cells         54 of 88         0 of 88
Controller and arbiter alone           145.2 MHz        147.8 MHz
LUT4, CCU2C, flip-flops                1,715, 248,      1,781, 250,
                                       1,460            1,481
=====================================  ===============  ===============

The worst path out of context is the table credit of the arbiter both
times, which the change does not touch. Its figure moves by several MHz
between placements of nearly equal netlists (139.5 MHz for one of them), so
the out-of-context figure says little about this change.

With the present tRCD and the count of four chunks for client 2, ``make
ooc-sdram`` on the working tree gives 144.8 MHz for the controller with the
arbiter, whose worst path is now the snapshot credit to itself (3.03 ns of
logic, 3.88 ns of routing), and 175.6 and 238.2 MHz for the checker's sdram
and core clocks (8 passed, 0 failed). The count adds one registered term to
the grant and is not on a limiting path.

The registered ``write_valid`` moves logic the other way. A client's
``wr_valid`` now passes through up to seven logic cells into that register,
against three into the skid buffers before, because synthesis folds it into
the logic of the next head chunk. Check this path first in the next
full-device run, because ``wr_valid`` comes from another unit.

Tests
-----

``make test-sdram`` runs the testbench ``tests/sdram/tb_sdram.sv`` on three
seeds. It drives the arbiter and controller with seven random clients
against a behavioural SDRAM model that checks tRCD, tRP, tRAS, tRC, tWR,
tRRD, tRFC, tMRD, the power-up wait, the mode register, the bank state, the
refresh gap, bus contention and the setup and hold of every input pin. The
model drives read data from tAC to tOH of the assumed SDRAM figures of the
pin budget and garbage outside that window, and it releases the bus tHZ
(5.4 ns) after the last word. The traces between controller and model are
transport delays set to one corner of that budget per seed: seed 1 has the fast read path with
slow commands, seed 2 the slow read path with fast commands, and seed 3 has
no delay at all. The input register setup is added to the slow read path
and its hold taken from the fast one. A wrong capture offset or pin clock
phase therefore fails the data or pin check. Each client checks its reads
against its own image of the memory. You can override the corner with
``+corner=`` and the pin clock lag with ``+pin_lag_ns=``.

Two clients are then driven directly. On an idle memory, just after a
refresh, they measure the latencies of the table above and compare them
with the documented figures. Under random traffic, with the table stream
saturating for the first rounds, client 6 writes 1 to 64 words with 30%
stalls and client 3, which is above it in priority, asks for the same words
in the cycle after the last ``wr_ready``. Throughout the run the testbench
checks that every write word goes to the client of the running chunk, that
the arbiter ends each write chunk on the cycle before ``write_end``, and
that no write chunk is taken while two are queued. In every cycle it also
compares each condition and issue flag that is registered a cycle ahead
with the expression on the present state that it replaces, for example
``issue_precharge`` with PREPARE, an open bank of another row and tRAS
done.

Under the saturating load the testbench also checks the figures of
`Arbiter`_, first with 256-word table reads and then with 32-word reads that
each open a row. Client 0 must never hold more than 61.6 words of credit,
client 2 must never ask with credit for more than 174 cycles without a word
of its own passing, and client 2 must receive 100 words in every window of
either run. The testbench prints the credit of client 2 at both ends of its
worst window, the cycles that this credit spent at the limit, and the fewest
words in a window that contains any of them. A further check requires the
shortest ACTIVE to READ or WRITE seen by the SDRAM model to equal
``T_RCD``.

==========================================  ===============================
Check                                       Result, seeds 1 to 3
==========================================  ===============================
Reads match the image, random traffic       12,524 to 15,312 words, 0 wrong
Shortest ACTIVE to access                   3 cycles
Table stream, worst 1,000-cycle window      640 words
Snapshot capture, worst window              160 words
Table stream, most credit held              56.3 to 58.5 words
Snapshot capture, longest wait with credit  160 to 166 cycles
Snapshot capture, 32-word table reads       157 to 159 words, table
                                            stream 608 words
Longest wait, 32-word table reads           174 cycles
Longest gap of a lower client               12,189 to 17,503 cycles
Latencies on an idle memory                 as documented
Reads after writes between clients          200 rounds, 0 words wrong
Arbiter against controller, write chunks    13,406 to 14,102, none differ
Registered conditions against expressions   116,038 to 124,739 PREPARE
                                            cycles, none differ
Ready after a reset of the domain alone     70 cycles
==========================================  ===============================

The table comes from ``make test-sdram`` on the working tree with the
present tRCD and the count of four chunks (33 passed, 0 failed on each
seed). With 256-word table reads the credit of client 2 never reached the
limit. With 32-word reads it sat there for about 38,100 of the 200,000
cycles, and every window that contains such cycles received at least 157
words. The wait of 174 cycles with 32-word reads is the bound of `Arbiter`_,
reached with every chunk opening a row and a refresh in the wait.

On the RTL of release 2.0 the same testbench fails four checks on each seed:
the ACTIVE to access time (4 cycles), the wait with 256-word reads (254 to
260 cycles) and both checks of the 32-word run (64 to 69 words, waits of 380
to 384 cycles). On the present RTL with client 2 never put ahead of client
0, seed 1 fails the wait with 256-word reads (254 cycles) and both checks of
the 32-word run (96 words, 294 cycles). With a count of six it fails the
same three (215 cycles, 96 words, 254 cycles), and with a count of three
client 0 holds 64.4 words of credit and fails that check.

Before the registered grant the same seeds gave 11,981 to 16,388 words, 640
to 672 words, 160 words and 10,561 to 12,839 cycles. The read-after-write
check fails when the reader asks while the writer's words are still being
taken (every round wrong), and the follow check fails when the arbiter ends
a write chunk on a different cycle. The check of the registered conditions
fails when ``write_valid`` is registered from the present head chunk instead
of the next one (6,040 differences on seed 1), a fault that every other
check misses.

The testbench does not model the board delays as distributions. It checks
the read window at its worst-case edges only. With ``+pin_lag_ns=`` the data
check fails at 5.0 ns on seed 3 and at 4.0 ns on seed 1, and the pin check
fails at 8.8 ns on seed 2 and at 9.5 ns on seed 3.

Command timing proof
--------------------

``make formal-sdram`` checks the controller alone with SymbiYosys. The
chunk interface and the write data are free inputs, the power-up wait is
zero and the refresh interval is 12 cycles, so that several refreshes and
row changes fall inside the bounded depth of 120 cycles. The properties
decode the pins as the testbench SDRAM model does. Each rule is written in
nanoseconds and turned into whole cycles of the shortest sdram period, the
nominal period less the tolerance of the board oscillator (parameters
``CLOCK_PERIOD_PS`` of 10,000 and ``CLOCK_FAST_PPM`` of 50 in
``tests/sdram/sdram_formal.sv``, the tolerance from the specification's
clock tolerances). At 9.9995 ns, 20 ns takes three cycles:

=====================================  ========  ======
Rule                                   Figure    Cycles
=====================================  ========  ======
PRECHARGE or PRECHARGE ALL to ACTIVE   20 ns     3
PRECHARGE ALL to REFRESH, every bank   20 ns     3
REFRESH to any command                 63 ns     7
ACTIVE to ACTIVE, same bank            63 ns     7
ACTIVE to ACTIVE, any bank             14 ns     2
ACTIVE to READ or WRITE                20 ns     3
ACTIVE to PRECHARGE                    42 ns     5
WRITE to PRECHARGE                     14 ns     2
LOAD MODE to any command               2 cycles  2
=====================================  ========  ======

A REFRESH and a LOAD MODE also need every bank closed, and a READ or WRITE
needs its bank open. The target then runs the same check on two copies and
fails unless both fail: one whose PRECHARGE ALL arms one cycle instead of
tRP, and one whose ``T_RCD`` is a cycle below its value, which must fail on
the ACTIVE to access rule by name (``access_after_trcd``). On the working
tree with the present tRCD the controller passes to depth 120 in 73 to 83 s
with the abc bmc3 engine (two runs), the first copy fails at step 86 on tRP
before REFRESH and the second at step 76 on tRCD. Until the present tRCD the
rule was three cycles against an access that came four cycles after its
ACTIVE, so a ``T_RCD`` of two passed it.

The ``reset`` task of ``tests/sdram/sdram_formal.sby`` lets the reset rise
and fall in any cycle, to depth 60. Until commit 5e8f713 it failed at step
8: a reset of one cycle right after a REFRESH brought the controller back
to its initial PRECHARGE ALL three cycles after that REFRESH, inside tRFC,
because a reset of the SDRAM domain alone skips the power-up wait. The
controller now holds its first command after any reset for tRFC, which
also covers tRAS, tRC, tWR and tRP of a row that the reset left open. The
task passes on commit 5e8f713 (54 s, and 10 to 12 s on the working tree
with the present tRCD), and ``make formal-sdram`` runs it and then a copy
without that wait, which fails at step 9 on tRFC, as before.

The check was written after a full-length 280-beam rate run on commit
0aad5b4 reported "tRP before REFRESH" on all four banks at 81,761.535 µs.
The controller of that commit waited two cycles for tRP and tRCD, built
for 18 ns, and passed the proof with those rules, so it never issued
REFRESH within two cycles of PRECHARGE ALL. The fault came from the
testbench clock. The SDRAM model takes tRP as 20 ns with 1 ps of
tolerance, exactly two cycles, while the 25 MHz oscillator runs 30 ppm fast
and the PLL model places its edges on a 1 ps grid. Two cycles of the
forwarded clock then last 19,999 or 20,000 ps, and 19,998 ps about once in
every 1.1 ms, so a PRECHARGE ALL that the controller followed with REFRESH
after exactly two cycles could land on a short span. ``make
clock-pairs-sdram`` simulates only the oscillator, PLL and clock register
models of the testbench for 82 ms and lists those spans (commit 9ac86ac):

==========  ===========
Span (ps)   Count
==========  ===========
19,998      150
19,999      4,919,674
20,000      3,280,382
==========  ===========

One of the 19,998 ps spans ends at 81,761.535072 µs, the time of the fault.
The model was right: on a 20 ns part, two cycles of a clock 30 ppm fast
are 0.6 ps short. Since commit 58c3269 the controller takes the 20 ns of
the -7 part in the table above and waits three cycles for tRP, 10 ns more
than the figure, and the proof's rules are three cycles. ``T_RCD`` became
three as well, but it put a READ or WRITE four cycles after its ACTIVE, one
cycle more than the part needs, until the wait was counted from the ACTIVE
to the access as issued (see `Device settings`_). A row change now costs one
cycle more than with two-cycle figures, which the specification's SDRAM
budget counts.
