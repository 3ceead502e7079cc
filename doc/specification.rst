Sonar head image specification
==============================

The image runs the Mills-cross survey sonar head on an LFE5U-85F-8BG381.
Each ping, a row of 16 projectors is steered into one of eight elevation
sectors, and a column of 64 staves receives the echo. The image forms 256
dynamically focused azimuth beams from the staves (280 in the second
release), detects them into 3 cm bins, writes one fan per ping to SDRAM,
merges the eight sector fans of a sweep into a volume and sends the volume
to the topside host over gigabit Ethernet. Every beam is refocused on every
stave at each baseband sample from a segmented delay table in SDRAM.

You find the external contract in the `interface specification
<interface.rst>`__, the unit boundaries and the fixed-point chain in `unit
boundaries <units.rst>`__, the pins in the `pin and bank plan <pinout.rst>`__,
the clocks in the `clock and reset plan <clocks.rst>`__, the delay tables and
the quantum study in `delay tables and the delay quantum
<delay_quantum.rst>`__, and the SDRAM unit in `SDRAM controller and arbiter
<sdram.rst>`__. The sizes and margins are derived below.

Signal path
-----------

Each stave is sampled at 1.6 MS/s, four times the 400 kHz carrier. The
down-converter mixes every stave to complex baseband by a sign and swap
sequence, low-passes it and decimates by 16 to 100 kS/s. A half-band
interpolator adds the midpoint between every two baseband samples, so the
beam engines read each stave on a 5 µs grid. Sixteen beam engines in a
chain each own four staves. For every baseband sample they visit every beam
in turn, four cycles a beam, while the delay expander applies the segment
records of the active table to the running delays.

Every unit is built and connected in ``rtl/top/sonar_top.sv``.

==============================  ========  ==============
Unit                            Clocks    Directory
==============================  ========  ==============
Link receiver and lane aligner  link,     ``rtl/link``
                                core
Down-converter and half-band    core      ``rtl/ddc``
Ping tracker                    core      ``rtl/ddc``
Stave buffers and beam engines  core      ``rtl/beam``
Delay expander, table stream    core,     ``rtl/beam``
                                sdram
Detector and fan writer         core,     ``rtl/fan``
                                sdram
Volume merger                   core,     ``rtl/fan``
                                sdram,
                                eth_tx
Snapshot                        core,     ``rtl/fan``
                                sdram,
                                eth_tx
SDRAM controller and arbiter    sdram     ``rtl/sdram``
Table checker                   sdram,    ``rtl/sdram``
                                core
Host port and register file     eth_rx,   ``rtl/host``
                                eth_tx,
                                core,
                                sdram
Transmit and ping sequencer     tx        ``rtl/tx``
Clocks and resets               all       ``rtl/top``
Top level ``sonar_top``         all       ``rtl/top``
==============================  ========  ==============

Link receiver and lane aligner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight lanes has its own receiver (``link_lane``) in the link
domain. A DELAYF and an IDDRX1F take two bits per link cycle. The lane keeps
the last 149 bits and a sliding CRC of the last 142, so it can test every
bit position for a frame end in every cycle. Training sweeps the input delay
over all 128 taps, counts the frames with a bad sync word or CRC during 16
frames at each tap, centres the sampling point in the widest error-free run
and then places the frame boundary by bit slips. A lane is locked after 16
consecutive good frames and loses lock after 4 bad ones. A locked lane writes
each frame into its own frame FIFO as four 36-bit words, or drops the frame
whole when the FIFO has no room.

The lane aligner in the core domain discards whole frames of each lane until
the frame at its head carries a ping mark, and holds each lane there until
every lane has its marked frame at the head. It then pops one frame from all
eight lanes together, at most one frame every 74 core cycles, and emits the
64 staves in order. A later mark that not every lane shows in the same popped
frame, or any change of a lane's lock, starts the alignment again and is
counted in ``COUNT_REALIGN``. A frame with a bad CRC keeps its place, its
eight samples are zeroed and ``stave_error`` is set.

The pop decision is taken from checks over all eight lanes that are
registered a cycle behind the registered lane heads, so they lag the FIFOs
by two cycles and both cycles after any pop are masked. A frame therefore
leaves the aligner one core cycle later than a decision on the lane heads
alone would allow. Range zero does not move, because the mark travels with
its frame and the down-converter takes its phase from the marked frame.

Every lane toggles a line on each good frame for the link watchdog, and a
free-running divider of the link clock, which has no reset, tells the
watchdog that the clock runs.

Down-converter and half-band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The down-converter is a chain of 12 multiply-add stages shared by all 64
staves. Each stave takes a slot of 17 cycles. In cycles 1 to 16 stage ``p``
multiplies the 16 block samples by taps ``16p + 15`` down to ``16p``, and
cycle 0 carries tap 192 on the last stage, so the 12 multipliers cover the
193 taps. The mixing sign is folded into the taps, because mixing at fs/4
only negates and zeroes samples, and I and Q are accumulated on alternate
slot cycles. The input blocks are held in three banks of block RAM. The
down-converter takes its decimation phase from the marked frame. It sets the
phase after power-up or a realignment, emits zero before output 0 of a new
phase and flags those six outputs as lead outputs (``bb_lead``), and
reports a mark that falls off the phase (``mark_rephase``), which drops
that ping.

The half-band interpolator forms the midpoint between outputs ``j`` and
``j+1`` from four symmetric pairs with one multiplier, eight cycles per
stave, and writes output ``j`` and its midpoint as two half-samples once
output ``j+4`` has arrived. ``half_ready_sample`` then tells the beam path
which output is complete. Both half-samples of a lead output are written
as zero, since the model has zero for every half-sample before output 0 of
a phase. The half-band needs eight outputs in sequence before it forms a
midpoint, so after a reset it writes the zero half-samples of lead outputs
0 to 2 without telling the beam path, and the first ``half_ready_sample``
is 3 as before. After every phase set, power-up, core reset or
realignment, the 12 half-samples before output 0 are therefore zero in
every stave buffer.

Ping tracker
~~~~~~~~~~~~

The ping tracker pairs each ping mark with the descriptor of the same ping
number from the sequencer. Descriptors cross from the tx domain in a
16-entry FIFO. The tracker holds the latest mark until the descriptor whose
low four bits match arrives. It drops a descriptor that is one to eight pings
behind the waiting mark, or that no mark claims within 65,535 core cycles
(546 µs), and counts it in ``COUNT_ORPHAN_PING``. It gives up a mark that
finds no partner within 4,096 cycles (34 µs), or that is overtaken by the
next mark, and issues an error ping start for it, which the beam path
ignores, so no fan is formed. That mark is counted in ``COUNT_ORPHAN_MARK``.

Stave buffers and beam engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Engine ``e`` owns staves ``4e`` to ``4e+3``. Its stave buffer holds the last
64 half-samples of each of its staves. The buffer is kept twice in pair
layout, so one read returns both neighbours of the interpolation. The low
copy holds half-sample ``m`` at address ``m`` and the high copy holds
``m+1`` there. Both copies start at zero, as every block RAM of the device
does after configuration. No reset clears them. The first sweeps of the
first ping of a phase read the 12 half-samples before its output 0, and
the half-band has written each of those as zero since the phase was set,
so they read zero for the half-samples from before the stream began, as
the model does. The
half-sample and spare-bank writes reach the engines through one register
copy for each group of four engines, and each engine
keeps the writes of its own four staves. The group copy stage also decodes
the engine of each write into two equal enable registers per engine, which
share the clock enables of that engine's copy, so no compare stands between
a register and those enables. The copies are kept apart in synthesis
(``make netlist-beam`` checks the netlist).

The control word of each term passes from engine to engine with one register
per hop, and so does the partial beam sum. For each term an engine reads the
delay code, lowers it by one quantum when the term's increment bit is set,
writes it back and reads the buffer at ``m0 = 2n + (d >> 5)``. It then
interpolates (two multipliers), rotates by the phasor with the three-multiply
Gauss form (three multipliers), scales by the aperture weight (two
multipliers), sums its four staves and adds the sum to the one arriving from
the previous engine, with the arithmetic of the `unit boundaries
<units.rst>`__. An engine is 26 cycles deep, so a beam sum leaves the last
engine 42 cycles after its control word enters the first.

A code that would fall below zero is held at zero and marks the ping as an
underflow. Each engine holds two delay banks of 2,048 codes (one per ping,
the spare loaded during the previous ping) and a weight RAM with both banks
of its four staves for all 64 apertures.

Delay expander and table stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The expander runs the sweeps. When ``half_ready_sample`` reaches ``n + 4``
it issues the sweep of beam sample ``n``, four cycles per beam. At the first
sweep of a ping it swaps to the spare bank, or drops the ping when the spare
bank is not loaded, which sets the not-loaded flag and counts in
``COUNT_NOT_LOADED``. During the sweep of sample ``n`` it pops the records of
boundary ``n + 1`` from the prefetch FIFO, one decision every two cycles, and
writes each increment vector and aperture into the vector RAM of the other
sample parity. The sweep of ``n + 1`` reads the vector of each beam, sends it
down the chain with the beam and clears the entry, so a beam without a record
gets a zero vector. A record that arrives after its boundary, or a boundary
whose records have not arrived when its sweep starts, marks the ping as an
underflow and counts in ``COUNT_UNDERFLOW``.

The half-sample stream stops at a link loss and whenever the lane aligner
starts again, and resumes once every lane is locked and the next ping mark
has arrived. The aligner starts again whenever a lane gains or loses lock
or the lanes disagree on a mark. The link watchdog watches lane 0 alone, so
this need not come with a link loss. A ping whose stream stops before its
first sweep is overtaken by the start of the next ping. The expander then
writes the overtaken ping's record at once, with the link error and link
lost flags gathered from its start up to the overtaking start and a clear
not-loaded flag. It closes the ping at the first down-converter output
after the running ping has ended, with its start and end markers and no
beams. The fan holds no bins, so it closes with the valid flag clear, and
its link lost flag is set only when the link was lost. The beam count
passed to the fan writer keeps its value for a ping without beams, so the
fan header carries the beam count of the last ping formed before it. No
bank is swapped, because the next ping needs the spare bank. Two overtaken
pings can wait beside the running ping and the next one in the four ping
records. A third, which takes three stops in a row, each before the first
sweep of its ping, is given up without a fan.

The stream control holds the slot states of the `interface specification
<interface.rst>`__ and sends the table reader in the sdram domain three
commands (``LOAD_INIT``, ``STREAM`` and ``FLUSH``). After the last record of a ping has left SDRAM, it loads the
initial block of the next ping (apertures, weights, initial apertures and
initial codes) into the spare bank of every engine and then starts the
stream of that table. A dropped ping, a lost link or a reset of the reader
flushes the stream and starts it again. The table reader asks for at most
256 words at a time, never across a 512-word page, and only for what its FIFO
can take, counting the words still in flight.

While pinging is held (``RUN`` clear or the link lost, which includes a
transmit reset), a ``PENDING`` slot sets ``run_hold``. The top level clears
``RUN`` in the settings that it passes to the ping sequencer while
``run_hold`` is set, so the hold crosses to the tx domain in the existing
``bus_sync`` of the settings. The stream control then counts 1,024 cycles
(``hold_settle``) and waits for ``sequencer_pinging`` (the sequencer's
pinging flag, already synchronized for ``STATUS``) and the expander's
``ping_forming`` (a ping being formed) to fall. It skips the second wait when
the stream has been flushed since the last bank swap (``stream_cut``),
because a ping whose link was lost can stay in formation until the link
returns. It then issues ``select_restart``, one more cause of the same
flush, when the spare bank is loaded or being loaded from another slot. The
load that follows takes the pending slot, and ``run_hold`` clears once the
spare bank is loaded and no slot is pending. The rule and what the host sees are in the restart load of
the `interface specification <interface.rst>`__.

The host port carries out one command at a time, so a host write and a select
of the same slot never reach the stream control together, and its outcome for
that pair is not specified. An assertion bound into the stream control checks
this. In every cycle out of reset, the writes and the selects waiting for the
decision formed in that cycle (``write_wait`` and ``select_wait``, one bit per
slot) must name no slot in common. A pair arriving in one cycle at the slot
inputs (``slot_write_valid`` and ``slot_select_valid`` with ``slot_write``
equal to ``slot_select``) meets there two cycles later, and so does a pair
that a boundary or an abandoned load holds over into one decision. The
assertion is compiled into the top-level testbench on the RTL, so every case
of ``test-tb`` and its variants runs it, and into both beam testbenches. A
failure prints a ``FAIL`` line and stops the simulation with an error, so the
run fails on its exit code and its missing summary. ``make test-beam`` also
runs the slot state testbench with a write and a select of slot 2 driven in
one cycle (``+same_slot``), and that check passes only if the assertion stops
the run.

Detector and fan writer
~~~~~~~~~~~~~~~~~~~~~~~

The detector squares the magnitudes of I and Q with three 12 × 12 products
each, sharing the multipliers between I and Q on alternate cycles. It sums
four samples per beam in block RAM, shifts the bin power right by
``DETECT_SHIFT`` and saturates it to 16 bits. Beam samples from 32,768 on
never reach a fan. The shift is registered again beside the shifter, so a
write of ``DETECT_SHIFT`` reaches the bins two cycles after the register
changes, one cycle behind the register file's copy.

The shift takes two cycles of at most three LUT levels each. The first
shifts the bin sum by whole bytes and marks which bytes above the 24-bit
window are nonzero, and the second shifts by the remaining 0 to 7 bits and
tests the window's top byte. A bin saturates when either test finds a bit
at 16 or above. A bin leaves the detector 10 cycles after its last sample,
and the ping events are delayed to keep their place among the bins.

The fan writer packs two beams into each 32-bit word and queues whole bins
in a 512-entry FIFO to the sdram domain, beside the ping start and end
entries. On the sdram side it writes the bins as SDRAM client 1 into fan
buffer ``8k + s`` (sector ``s``) and closes the fan with its 32-byte header.

A bin is taken only while the FIFO is ready and keeps room for the whole bin
and eight spare entries. Otherwise the rest of the ping is dropped and
``COUNT_DROPPED`` counts the ping once. A ping dropped for room still queues
its end entry, so its fan is closed with the valid flag clear and holds only
the bins taken before the drop. A ping that finds the FIFO not ready, which
happens only while a reset holds it, loses its end entry too, and its fan
is never closed.

An sdram reset also loses every fan whose end entry the FIFO has taken but
whose header is not yet written. The last bins of a ping wait behind the
next ping's near-field table stream, so this tail falls about 150 µs
after the next ping's first transmit edge, and it lasts from about 1.7 µs
(``resets_fan_tail_1500``) to as long as bins wait in the FIFO. The
core side therefore keeps the number of end entries taken from pings not
already counted, less the fans closed from them. A ping dropped for room
or for its unloaded bank is already counted, so its fan is left out on
both sides. The sdram side signals each close by a toggle that its reset
does not clear. The core side learns of the reset through a
``reset_sync`` of its own, which releases three core cycles after the
sdram reset, and by then every close made before the reset has crossed.
Each fan still queued then counts once in ``COUNT_DROPPED``, one count a
cycle, and a count that meets a drop for room in the same cycle waits a
cycle. A ping is never counted twice, and a fan that closed before the
reset is not counted.

A core reset empties the FIFO as well, through its hold, and the sdram side
learns of it through a two-stage synchronizer. While it sees the reset, the
sdram side takes no entry from the FIFO, drops the two entries of its head
stage and ends the ping in hand, so the next ping begins only at its start
entries, as after an sdram reset. A segment already asked for is written to
its end with ``wr_mask`` 0, which changes nothing in SDRAM. A fan whose end
entry was taken before the reset is seen is complete and still gets its
header. The end entry therefore leaves the FIFO when it is taken, not at the
close. The fan of the running ping, and that of an earlier ping whose end
entry had not been taken, are never closed, and the core reset clears the
counters.

The room is
judged from the FIFO level of the cycle before beam 0, held to one entry
less, because the level can rise by one push in that cycle. The limit
follows the beam count, which changes only between pings. Beam 0 also
decides for its whole bin whether the bin lies inside the fan (``BINS``),
so the later beams of a bin are pushed without a compare of their index.
The sdram side discards entries until it has seen a complete start
sequence, so a reset of either domain in mid-ping cannot write bins without
their ping.

Volume merger and snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~

When the last fan of a sweep closes, the merger reads the eight fan headers
as client 3. It merges the sweep only when every sector has a valid fan
from that sweep, and otherwise abandons it, counts it in
``COUNT_ABANDONED`` and sends nothing.

The volume is merged one bin pair at a time. The merger first reads the
pair's words of all eight fans, sector 0 first, into a pair buffer of 8 ×
280 words in block RAM. It then forms layers 0 to 7 from that buffer, one
after the other. For each layer it loads the eight weights of the layer
from the sweep's weight set, passes every sector whose weight is nonzero
through two multipliers, one for each bin of a word, into a 280-word
accumulator, and sends the layer's datagram from the accumulator. A layer
with no nonzero weight is sent as zeros. Every fan word is therefore read
from SDRAM exactly once, whatever the weights, and a volume of ``B`` beams
costs 8 × ``BINS`` × ``B`` / 2 words of fan reads and 64 words of headers.
All eight fans are read even when a sector has no weight in any layer.

The merge of a pair is longest with 280 beams and every weight nonzero:
2,240 words of reads, 64 passes of 280 words with a few cycles between
them, and eight datagrams of 287 words. With the fan writer idle, ``make
test-fan2-merger`` measured 69,686 sdram cycles for the three pairs of such
a volume on a working tree based on commit b6155c9, which is 232 µs a pair
and 29.0 µs a datagram. The merger therefore keeps up with any
``VOLUME_PACE`` of 3,630 or more, and at a shorter pace it sends the
datagrams of such a volume as fast as it merges them. No full-size volume
was merged with these weights.

The datagrams pass a 512-entry FIFO into the eth_tx domain and leave in
the order of the `interface specification <interface.rst>`__, with at
least ``VOLUME_PACE`` cycles from the start of one to the start of the
next. When the fan writer claims the sweep buffer
of a volume that is still being sent, the volume is cut after the datagram
in flight, so the host sees it without its last datagram, and the volume
is counted in ``COUNT_ABANDONED``.

A ``SNAPSHOT`` command arms the snapshot unit. It waits for the next ping
start and captures 4,096 baseband samples of all 64 staves from
``SNAP_START`` of that ping, whole outputs only, through a 512-entry FIFO as
client 2 into the snapshot buffer. It then reads the buffer back as client
4, four samples at a time, and sends the datagrams through its own output
FIFO. The unit stays busy from the arm until its last datagram is queued. A
core reset ends a capture, and the sdram side learns of it through a
synchronizer because no end entry arrives.

Table swaps between fan widths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The beam count of a ping is that of the table loaded into the spare bank
for it, read from the table header by the stream control. While pinging
runs, a selected slot waits as ``PENDING`` until the next spare load. The
load for ping ``k+1`` starts once ping ``k`` has started and the last record
of ping ``k`` has left SDRAM, so a select accepted before that point is used
from ping ``k+1`` and one accepted after it from ping ``k+2``. The table stream
runs at 150 records a sample or faster, so the 9,114 records of a short
test table have left SDRAM by about sample 194 of a 256-sample ping, and at
full length a large table streams for most of the ping.

The fan writer writes each fan at the beam count of its own ping, with
that count and the table identifier in its header. The merger compares the
beam and bin counts of sectors 1 to 7 with those of sector 0, so a sweep
whose fans have two widths is abandoned. Nothing is merged at a wrong
width.

=====================  ==================  =============  =================  ==================  ===================
Case                   First ping with     Fan writer     Merger             Datagrams           Counters
                       the new table
=====================  ==================  =============  =================  ==================  ===================
Select inside a        ``k+1`` or          Every fan at   The mixed sweep    No volume datagram  ``COUNT_ABANDONED``
sweep                  ``k+2`` by the      its own width  is abandoned       or fan header of    counts 1
                       rule above                                            that sweep, so its
                                                                             number is missing
New table from the     As above            As above       Both sweeps        Each volume at its  None
first ping of a sweep                                     merged, each at    own width (beams
                                                          its own width      field 256 or 280)
Select while pinging   The first ping      As above       A sweep cut short  As for a select     ``COUNT_ABANDONED``
is held                after the restart                  by the stop is     inside a sweep for  counts 1 for a
                                                          abandoned. The     the sweep cut       sweep cut short,
                                                          sweep after the    short, each volume  none otherwise
                                                          restart is merged  at its own width
                                                          at the new width   after it
Upload, commit and     By the rule above   The ping in    As for the ping    As for that ping    None from the
select during a ping                       flight is      where the table                        commands
                                           unchanged      starts
=====================  ==================  =============  =================  ==================  ===================

The third case follows from the restart load. The spare bank was loaded
with the active table after the last ping before the stop, so the stream is
flushed and the spare bank loaded again from the pending slot while the run
to the sequencer is held. The first ping after the restart starts a new
sweep at position 0, because the ping before it did not fire, and uses the
new table. ``make test-tb-widths`` runs every case of the table, and
``restart_widths_1500`` (below) merges a whole sweep after such a restart.

SDRAM controller and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller drives a 16M × 32 SDR SDRAM at 100 MHz with full-page read
bursts at CAS latency 3 and single-word writes. The arbiter serves seven
clients in chunks of at most 32 words. It gives the table stream (client 0)
600 and snapshot capture (client 2) 100 of every 1,000 cycles when they ask,
then serves any client that has waited 2,048 cycles, then the rest by
priority. Once four chunks have been taken since the last chunk of
client 2, client 2 goes ahead of client 0 if it asks with credit, so the
share of client 2 holds for any read length of the table stream. The device figures, the credit arithmetic and the tests are in
the `SDRAM document <sdram.rst>`__, and the pin budget is in `Input and
output timing <io_timing.rst>`__.

Table checker
~~~~~~~~~~~~~

On ``SLOT_COMMIT`` the checker reads the image back as client 6 and applies
the loader checks of the `interface specification <interface.rst>`__ in their
order, including the prefetch FIFO model. ``model/sonar/loader.py`` is the
reference for its reason codes and their order. The core side keeps one
commit per slot and sends one at a time to the sdram side, where the image
passes through a 512-word input FIFO in chunks of at most 256 words within a
page. The checker forms the CRC-32, tests the header, the record order and
the apertures, keeps a running count of decrements for every beam and stave
to find a code that would fall below zero, and runs the FIFO model with its
level limited to 2,048. A commit that an sdram reset cuts is sent again,
because its slot stays ``CHECKING`` until a result arrives. The checker also
keeps the table identifier and beam count of each slot for the fan writer.

Host port and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive side checks the FCS and length of each frame in the eth_rx
domain and commits only whole frames into the receive FIFOs. The command
processor in the core domain answers ARP and ICMP echo, runs the sessions and
the replay rule, masters the register bus and writes slot data through a FIFO
into the sdram domain as client 5. A ``SLOT_COMMIT`` reaches the checker only
after the slot writer has reported every queued burst as written, because
the last words of a burst can still be on their way to the controller when
both FIFOs are empty (design review R32). Replies and data datagrams leave through
the datagram sender in the eth_tx domain, which sends a waiting reply before
the next data datagram. The PHY is held in reset for 10 ms of core clock
after configuration, and no domain reset repeats that.

The register file answers a bus access five cycles after it accepts it.
The accepting cycle only registers the bus, and the address is decoded in
the next, because the command processor that masters the bus is placed away
from the register file. The counters saturate, and a clearing write wins
over an event that reaches the counter in the same cycle (events pass one
register on arrival). It keeps copies of
``PROJ_DELAY`` and ``MERGE_WEIGHT`` and sends the whole table to its unit
after any write to it and after its own reset. Every word read from the
table memory passes one register beside the block RAM before it reaches the
bus or a table port, because the block RAM's output delay and the route to
the merger do not fit one core cycle together. A table port is offered an
entry three cycles after the cycle that reads it, one more than without
the register. The bus reads a table in the third cycle of an access, so
the answer keeps its five cycles. The ``CONTROL`` bit that
resets both Ethernet domains clears itself after 4,096 core cycles, because
no command can reach the register file while those domains are held.

Transmit and ping sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer in the tx domain runs the ping grid in stave sample periods.
It takes the ping and sweep registers at the announcement of each ping,
seven sample periods less 16 ticks before its ``E0``, sends the ping sync
code, loads the 16 projector delays of the sector and sends one descriptor to
the core for every ping that fires. No ping fires while the core is in reset,
because its descriptor would be lost. The sample clock divider has no reset,
so the acquisition board keeps its line clock through a tx reset. The
transmitter forms the two bridge outputs of each projector from its own fire
tick and launches every pin from its I/O register.

The duty limiter follows the `interface specification <interface.rst>`__
exactly. Its on-time level and its arming flag are outside every reset and
take their values at configuration, so the first pulse waits a whole
cool-down of 1,587,200 ticks (31 ms). The limiter tests the whole pulse
against the level at ``E0``, cuts a running pulse when the level reaches its
limit, and stops it within one tick when the link is lost.

The link watchdog counts the good-frame toggles of each lane. It declares the
link lost when lane 0 has shown no good frame for four sample periods, and
up again after 1,024 consecutive good frames on every lane. It also watches
the link clock through the reset-free divider and holds the link domain in
reset while that clock is absent.

Clocks and resets
-----------------

The image has six clock domains, all asynchronous to each other. The link
clock is forwarded by the board, the Ethernet receive clock comes from the
PHY, and three PLLs make core (120 MHz), sdram (100 MHz), eth_tx (125 MHz)
and tx (51.2 MHz). Every domain has its own reset, asserted at once and
released on the third edge of its own clock. The `clock and reset plan
<clocks.rst>`__ gives the PLL settings, the causes of each reset and the
watchdogs of the link and PHY clocks.

No port takes a transfer while the logic behind it is in reset. Every
asynchronous FIFO holds both of its pointers until both sides are out of
reset, so its writer sees it full and its reader sees it empty. The arbiter
accepts no request until the controller is ready, the sequencer refuses
projector delay writes while the core is in reset, and the host port holds
each of its crossings with its own copies of the FIFO hold, which release
two cycles after the FIFO so a unit can drop a frame or burst that the hold
has cut. Streams without ready (the stave, baseband, half-sample, beam and
bin streams) stay inside the core domain and restart with it.

A core reset empties the FIFOs of four sdram units that keep their state
through it: the table reader, the snapshot capture, the slot writer and
the fan writer. The stream control flushes the table reader and waits for
it to drain before the next load. The other three finish a segment already
asked for, the snapshot with zeros and the slot writer and fan writer with
masked words, and drop what their stages hold (see "Detector and fan
writer"). A probe places a
core reset where each sdram side is busiest: ``corereset_stream`` in
``make test-beam`` (the reader streaming with reads in flight), cases F0
to F3 in ``make test-fan2`` (a full capture stage, an open request and a
write in progress), the slot write case of ``make test-host`` (128 beats
left) and cases i to vi in ``make test-fan``.
A delay write that a core reset catches on the source side of its crossing
is dropped there (a source reset of ``bus_sync``, table below),
and the register file, back at its defaults, sends its whole delay table
after the reset. ``make test-tb-resets-tx`` counts such a write as cut and
checks that its entry is taken again after the reset and arrives; the run
on commit 9a02132 cut one.

What a reset of one domain does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========================================  ==========================================
Reset      In its own domain                            In the other domains
=========  ===========================================  ==========================================
link       Every lane loses lock and trains again       The core sees no frames and drops its
                                                        alignment. The watchdog declares the link
                                                        lost four sample periods later, which ends
                                                        a running pulse, stops pinging and marks
                                                        the current ping invalid. Pinging resumes
                                                        at the next ping period after 1,024 good
                                                        frames on every lane
core       Registers return to their defaults, so       No ping fires while it lasts. A ping
           ``RUN`` is clear. Slot states return to      already announced still fires. Its mark
           ``EMPTY`` and the session is closed, so      becomes an orphan if the core is still in
           you must commit and select a table and       reset at E0, and otherwise the ping is
           open a session again                         dropped for its unloaded bank and counted
                                                        in ``COUNT_NOT_LOADED`` and
                                                        ``COUNT_DROPPED``. Link frames are dropped
                                                        at the full frame FIFOs. The table reader,
                                                        fan writer and host port see their FIFOs
                                                        held, and a datagram in flight is dropped
sdram      The controller repeats its start-up without  The core restarts the table stream and
           the 200 µs wait and is ready 62 cycles       drops a ping whose spare bank is then not
           later. SDRAM contents are kept, but slot     loaded. The fan writer drops the running
           data still on its way to SDRAM is lost       ping whole and counts it in
                                                        ``COUNT_DROPPED``. The next commit of a
                                                        slot whose data was lost rejects it
                                                        (reason 1)
eth_rx     A frame being received is dropped whole      The core sees no command until it ends
eth_tx     A datagram being sent is lost                Queued replies are dropped, and so is
                                                        every volume or snapshot datagram written
                                                        whole into its output FIFO before the
                                                        reset and not yet sent. A datagram still
                                                        being written is formed again from its
                                                        start once the FIFO leaves its reset, and
                                                        the later ones follow whole and in order.
                                                        The host retransmits and gets the stored
                                                        reply. The volume or snapshot being sent
                                                        goes on, so you see a gap in its
                                                        datagrams, not in the numbers
tx         Sequencer, transmitter and watchdog return   The watchdog starts with the link lost and
           to reset and every projector output goes     the link clock absent, so the link domain
           low at once. The duty limiter keeps its      is held in reset for 1,024 link ticks after
           level, so the reset grants no pulse          the tx reset and the lanes train again.
                                                        Pinging resumes with ping number 0 and a
                                                        new sweep
=========  ===========================================  ==========================================

A PLL losing lock resets the domains that it clocks in the same way.

The volume merger and the snapshot unit each have a core side, an sdram
side and an eth_tx side, and a reset of one side alone has the outcomes
below. The merger
refuses weights while either of its sides is in reset, because its crossing
would lose them.

=========  ==========================================  ==========================================
Reset      Volume merger                               Snapshot
=========  ==========================================  ==========================================
core       The merger goes on with a volume being      A capture ends, sends nothing and uses up
           sent, but the reset closes the session.     its snapshot number, so the next snapshot
           The datagrams formed while no session is    shows a gap. A read-out goes on unchanged.
           open are dropped, and the rest go to the    ``snapshot_busy`` is high during the reset.
           host of the next ``OPEN`` at                An arm in the first cycle after it is
           ``DATA_PORT``, which the reset has          taken, and its capture starts at the first
           returned to 5001. ``COUNT_ABANDONED`` does  ping after a running read-out
           not count them. ``weight_ready`` is low
           during the reset and high in the first
           cycle after it, and ``VOLUME_NUMBER``
           shows the last volume again a few cycles
           later
sdram      The volume being merged or sent is lost     A capture or read-out is lost, and the
           from the reset on. The reset empties the    core side returns to idle at once, so an
           output FIFO, the host port drops the        arm in the first core cycle after the
           datagram that it was taking, and no fan     reset is taken. Snapshot numbers start
           header datagram follows, so no datagram     again at 0. A ping start in the three
           carries flag bit 2. A volume whose sweep    core cycles after the reset cannot start
           has closed and whose merge has not started  a capture, which then waits for the next
           is lost whole. Neither is counted in        ping
           ``COUNT_ABANDONED``, and ``VOLUME_NUMBER``
           advances only when every datagram of the
           volume was formed before the reset. The
           merge weights are kept, the next sweep
           merges normally, and a weight offered in
           the first core cycle after the reset is
           taken three cycles later. A sweep whose
           running ping the reset drops is counted
           once in ``COUNT_ABANDONED``, also when
           that ping is the last of its sweep,
           because the record of the open sweep is
           outside the reset
eth_tx     The datagrams written whole into the        The same. The read-out goes on,
           output FIFO and not yet sent are lost.      ``snapshot_busy`` stays high until it
           The datagram being written when the reset   ends, and the snapshot number is kept
           asserts is formed again from its start,
           and no pass, header read, read-out
           request or datagram starts while the
           FIFO is held. The volume goes on and is
           not counted in ``COUNT_ABANDONED``
=========  ==========================================  ==========================================

Each reset is tested alone in mid-traffic, together with a transfer offered
in the first cycle after it ends. The unit tests place that transfer
exactly. ``make test-tb-resets`` resets each domain alone in ``sonar_top``
through its pins and is described below the table.

=========  =================================  =========================================
Reset      Test in mid-traffic                First cycle after the reset
=========  =================================  =========================================
link       ``make test-link``,                Nothing written into the frame FIFOs
           ``make test-tb-resets``
core       ``make test-link``,                Nothing popped, a mark taken and paired,
           ``make test-ddc``,                 an ``OPEN`` executed, a merge weight and
           ``make test-host``,                a snapshot arm taken
           ``make test-fan2``,
           ``make test-tb-resets``
sdram      ``make test-sdram``,               Arbiter ready 62 cycles later, upload
           ``make test-host``,                accepted after it, a ping start pushed
           ``make test-fan``,                 into the fan FIFO, a snapshot arm taken,
           ``make test-fan2``,                a merge weight taken three cycles later,
           ``make test-tb-resets``,           and through the pins a ping start at the
           ``make test-tb-sweep``,            snapshot and at the fan writer on the
           ``make test-tb-first-access``      cycle where their FIFOs open
eth_rx     ``make test-host``,                A frame that starts in that cycle is
           ``make test-tb``,                  executed, a command through the pins in
           ``make test-tb-resets``            the first cycle after both Ethernet
                                              domains leave reset, and after the
                                              eth_rx domain alone leaves it
eth_tx     ``make test-host``,                A payload offered in that cycle is sent
           ``make test-tb``,
           ``make test-fan2``,
           ``make test-tb-resets``
tx         ``make test-tx``,                  No descriptor write accepted
           ``make test-ddc``,
           ``make test-tb-resets``
=========  =================================  =========================================

``make test-tb-resets`` and ``make test-tb-resets-tx`` run two cases of
256-sample pings at 1,500 m/s (``resets_1500`` and
``resets_tx_core_1500``). The host script configures the image, lets one
ping pass and then resets one domain at a time while pings are received.
The ``CONTROL`` bits reset the link, core and sdram domains. The eth_rx,
eth_tx and tx domains are reset by the causes that reset them alone,
because bit 11 resets both Ethernet domains together. The last runs gave
373 passed, 0 failed, in 9.8 minutes of wall time, and 152 passed, 0
failed, in 10 minutes. Beside its two parts, ``make test-tb-resets-tx``
runs ``resets_sweep_end_1500`` from its own power-up, whose sdram reset
falls in the last ping of a sweep, so that the merger can learn of the
abandoned sweep only from the first fan of the next one, and
``resets_fan_tail_1500``, whose sdram resets fall after a fan's end entry
has entered the bin FIFO and before its header is written. The testbench
sends these two ``CONTROL`` writes itself. It measures the header's delay
after the next ping's mark on the fans before, and the frame's delay from
the PHY to the reset, and aims the reset midway through the tail.
It also runs the two parts of ``resets_core_bins_1500``, each from its own
power-up, whose core resets fall in ping 3 while the words of bin 14 wait
in the bin FIFO and while bin 43 is written at the SDRAM pins. The
testbench measures both moments in pings 0 to 2, sends ``CONTROL`` 0x200
itself and fails the run unless the fan writer was in that stage when the
reset asserted. Last, ``resets_core_stale_1500`` and its 280-beam twin
``resets_core_stale_1500_280`` carry uniform noise in ±4,000 on every
stave from the first mark. The testbench sends ``CONTROL`` 0x200 itself
1,000 µs after E0 of ping 3, and the board sends zero on every stave from
the next sample edge. The stave buffers then hold noise from just before
the reset, while the pings after it are formed from zero staves alone.
The judge also checks that the table's edge beams start below code 64 on
an outer stave, so that their first sweep reaches half-samples 4 and 5.

=========  =============================================  ===============================================
Reset      Cause and moment                               Outcome checked
=========  =============================================  ===============================================
eth_rx     PHY receive clock stopped for 2 µs at the      The command on the wire and one sent during
           pin, 200 ns into a command frame, 0.9 ms       the reset are lost, and one that starts in the
           into a ping                                    first receive cycle after it is executed. The
                                                          ping is bit-equal
eth_tx     PLL B out of lock for 450 µs, 300 ns into a    Only the cut frame is lost. The host
           reply during a table upload of slot 1          retransmits (twice) and gets the stored
                                                          replies, the slot is ``COMMITTED`` and
                                                          selected, and the pings that follow use it
                                                          and are bit-equal
sdram      ``CONTROL`` bit 10 for about 20 µs, 0.6 ms     ``COUNT_DROPPED`` is 1, no fan is closed for
           into a ping                                    that ping, ``COUNT_LINK_LOST`` is 0, and the
                                                          pings after it are bit-equal
sdram      ``CONTROL`` bit 10 for about 20 µs, 0.6 ms     ``COUNT_DROPPED`` counts, no fan is closed for
           into ping 7, the last ping of sweep 0          that ping, and ``COUNT_ABANDONED`` is 1 once
           (``resets_sweep_end_1500``)                    the first fan of sweep 1 has closed
sdram      ``CONTROL`` bit 10 for 12 µs in ping 3 and     ``COUNT_DROPPED`` is 4, once for each cut fan
           again in ping 6, sent by the testbench so      and once for the ping after it, which the reset
           that the reset asserts midway through the      also drops. ``COUNT_NOT_LOADED`` and
           tail of the fans of pings 2 and 5. The tail    ``COUNT_LINK_LOST`` are 0 and
           lasts about 1.7 µs, from the end entry         ``COUNT_ABANDONED`` is 1. No fan is closed for
           entering the bin FIFO to the header write at   pings 2, 3, 5 and 6, and the fans of pings 0,
           the SDRAM pins, and the reset must land at     1, 4, 7 and 8 are valid and equal to the model
           least 0.2 µs inside it
           (``resets_fan_tail_1500``)
sdram      ``CONTROL`` bit 10 sent right behind a         The commit rejects slot 2 with reason 1
           ``SLOT_WRITE``, halfway through an upload      exactly when its image in SDRAM differs from
           of 83 KB into slot 2                           the file (59 of 20,824 words were lost), and
                                                          a second upload is committed
link       ``CONTROL`` bit 8 for about 20 µs, 0.6 ms      The board sends on the first link edge after
           into a ping                                    the reset, every lane locks again (434 µs),
                                                          ``COUNT_LINK_LOST`` is 1 and pinging resumes
                                                          without the host
tx         PLL C out of lock for 2 µs, 5.5 µs into a      Every projector output is low 20 ns later, the
           pulse                                          link domain is released 8.6 µs after the tx
                                                          reset and the lanes lock again. The first
                                                          ping after it has ping number 0 in sweep 0,
                                                          and ``COUNT_LINK_LOST`` stays 0
core       ``CONTROL`` bit 9, 0.6 ms into a ping, and     The write gets no reply. ``CONTROL`` reads 0
           again after an ``OPEN`` a few microseconds     and ``SLOT_STATE`` reads every slot
           later                                          ``EMPTY`` after the ``OPEN`` placed against
                                                          the second release, and after a commit of
                                                          the table left in SDRAM, a select and
                                                          ``RUN`` the pings are bit-equal again
core       ``CONTROL`` 0x200 in ping 3, while the words   ``COUNT_DROPPED`` reads 0 before the reset,
           of bin 14 wait in the bin FIFO (747 µs after   after the ``OPEN`` and after the last ping. No
           E0), or while 64 of the 128 words of bin 43    fan is closed for ping 3. After the ``OPEN``,
           are written (1,912 µs after E0), sent by the   a commit of the table left in SDRAM, a select
           testbench (``resets_core_bins_1500``)          and ``RUN``, pings 4 to 7 each close one
                                                          valid fan equal to the model
core       ``CONTROL`` 0x200 1,000 µs after E0 of ping    Pings 0 to 2 are equal to the model, and no
           3, sent by the testbench, which must see the   fan is closed for ping 3. After the ``OPEN``,
           reset assert 300 to 2,200 µs after E0, with    the writes of ``PING_SAMPLES`` 256, ``BINS``
           noise on every stave before the send and zero  64 and ``DETECT_SHIFT`` 0, a commit and a
           from it on, at 256 and 280 beams               select of the table left in SDRAM and ``RUN``,
           (``resets_core_stale_1500``)                   pings 4 and 5 each close one valid fan (flags
                                                          0x01) with every bin and every beam sample
                                                          zero, and ``COUNT_DROPPED`` and
                                                          ``COUNT_NOT_LOADED`` read 0
=========  =============================================  ===============================================

In every case the testbench watches both ports of every clock-crossing
FIFO, every SDRAM client request, the register bus and the projector delay
writes. No port may take a transfer while either of the domains behind it
is in reset, and after each release the first access offered at each port
is followed until it is taken. Every ping that no link, core, sdram or tx
reset touched must be bit-equal to the model at the stave sample where the
board saw its mark, with its fan equal and valid and its projector edges
within one tick. Pings touched by those resets are not compared, and the
specification leaves their beams open.

Ping and sweep numbers start again at 0 after a tx reset, so the testbench
pairs each fan with its ping by the order of the ping starts instead. It
follows every ping start of the beam path into the fan writer's bin FIFO
and out of it, and logs each closed fan with the ordinal of its ping. A fan
that it cannot follow to a ping fails. The header of a compared fan must
carry the ping and sweep numbers of its ping, and every compared ping,
the last one too, must have exactly one fan. Before its simulations,
``make test-tb-resets-tx`` runs this comparison on logs made up for it, in
which a ping is offered the fan or the bins of an earlier ping with the
same number, or the last compared ping has no fan, and each of them must
fail.

The testbench places an access in the first cycle after each reset ends,
timed from the release it observes. A command starts on the receive pins at
the first PHY clock edge after the release. A delay or weight sweep is kept
waiting at its crossing, so its next entry is offered in the first core
cycle.

Where a port cannot take an entry until some cycles after the release, the
access is placed on the cycle where the port opens. Such an access must be
on its way before the release, so the testbench aims it from what it has
measured earlier in the same run: the length of a first core reset, the
path of a ``CONTROL`` write from the pins to the reset request, and the
half-band events that pace the ping starts. The check fails unless the
access lands on that cycle and is taken there. Moved one cycle earlier or
later with ``+first_access_shift``, each placement was seen to fail.

======  ===============================  =====================================================
Reset   Port                             First cycle after the release
======  ===============================  =====================================================
core    Link frame FIFOs                 The board sends in every cycle. The FIFO opens on
                                         the third link cycle, and a lane writes the first
                                         frame that ends after that
core    Receive FIFOs                    An ``OPEN`` starts on the pins five receive cycles
                                         ahead of the first one after the release. Its first
                                         byte reaches the receiver on the seventh, its first
                                         word is offered to the FIFO on the ninth and taken,
                                         and it is executed. No word can come earlier,
                                         although the FIFO opens on the third cycle, because
                                         the receiver drops a frame whose first byte arrives
                                         during its own hold of five cycles and sets its room
                                         flags a cycle after that hold. A frame started one
                                         cycle earlier is dropped
core    Ping descriptors, register bus,  None. ``RUN`` is clear and no ping is announced
        delay and weight ports,          until 3 tx cycles after the release. Both sides of
        core-side writers, among them    the other ports are in the core domain
        the bin and capture FIFOs
sdram   SDRAM client requests            None. Both sides are in the sdram domain, and the
                                         arbiter takes no request until the controller is
                                         ready 62 cycles later
sdram   Slot data and burst FIFOs        A ``SLOT_WRITE`` on the pins is written to SDRAM
                                         unchanged
sdram   Merge weights                    A waiting weight is offered in the first core
                                         cycle and taken 3 cycles later
sdram   Capture FIFO                     A ping start reaches the armed snapshot on the
                                         third core cycle, where the FIFO's write hold
                                         lifts. Its start entry is offered on the fourth and
                                         taken, and the capture starts. The write hold of
                                         every ``async_fifo`` lasts three cycles of its
                                         writer's clock, and an entry offered during it is
                                         refused, so a ping start one cycle earlier leaves
                                         the capture waiting for the next ping
                                         (``first_access_1500``)
sdram   Bin FIFO                         A ping start reaches the fan writer on the third
                                         core cycle. Its first entry is offered on the fifth
                                         and taken, and the ping's fan is closed. No entry
                                         can come earlier, because the writer pushes only
                                         when the FIFO was ready a cycle before and drops a
                                         ping that starts while the hold lasts. A ping start
                                         one cycle earlier is dropped and counted in
                                         ``COUNT_DROPPED`` (``first_access_1500``)
eth_tx  Reply FIFOs                      A command on the pins is answered without
                                         retransmission
eth_tx  Payload FIFOs                    A datagram cut by the reset waits in its writer,
                                         which writes nothing while the FIFO is held. The
                                         FIFO opens on the third sdram cycle, and the
                                         descriptor is taken on the eighth from the merger
                                         and the sixth from the snapshot. The datagram is
                                         the next of its stream at the pins, whole and
                                         equal to the model (``payload_1500``, outside
                                         CI). Datagrams written whole earlier are lost
tx      Delay writes                     A waiting write is offered in the first core cycle
                                         and taken 9 cycles later. The port is closed during
                                         the reset and no write is lost
tx      Register crossing                The registers arrive at most 4 tx cycles later
tx      Descriptors, good-frame toggles  None. The link domain is held in reset for 1,024
                                         link ticks
======  ===============================  =====================================================

The reset cases also drop PLL B for 20 µs between frames, with a ``READ``
sent at the release and answered, and PLL C for 2 µs during a delay
sweep, after which every write has arrived.

``make test-tb-sweep`` runs ``sweep_1400`` outside CI, because it needs
about 65 ms of simulated time. An sdram reset in ping 1 spoils sweep 0,
which must be abandoned (``COUNT_ABANDONED`` is 1) and leave volume 0
missing. Sweep 1 must give volume 1 equal to the model with its eight fan
headers. A snapshot armed in ping 3 must equal the model's baseband of the
64 staves, and a table upload runs while volume 1 is read out in the near
field of ping 16, with the densest 256-beam table (1,400 m/s), so that the
table stream, fan writer, snapshot capture, volume merger, slot writer and
table checker all use the SDRAM at once. ``COUNT_UNDERFLOW`` must stay 0.

``make test-tb-widths`` runs ``widths_1500`` through the pins, and ``make
test-tb-sweep`` runs it beside ``sweep_1400``, so the release runs it too.
It needs about 80 ms of simulated time, 43 minutes of wall time on one
core, which is too long for CI. Slot 0 holds a 256-beam table and slot 1 a 280-beam
table, both preloaded and committed. The host selects slot 1 1 ms after
``PING_NUMBER`` reads 2, which is before the spare load of ping 3, so ping 3
is the first at 280 beams and sweep 0 mixes the widths. During sweep 1 it
uploads and commits a 256-beam table into slot 2 and selects it 2.2 ms
after ``PING_NUMBER`` reads 14, after the spare load of ping 15 has begun,
so ping 16 is the first at 256 beams and starts sweep 2. After ping 23 it
clears ``RUN`` and selects slot 0, which must read ``LOADING`` within
400 µs because its restart load starts at once, and sets ``RUN`` again
until ping 25 has started. Pings 24 and 25 must use slot 0.
The slot and table identifier of every ping must be those of the case
(``ping_<n>_table``), every ping's beams and fan must equal the model at
its own width, volume 0 must be missing, every datagram of volumes 1 (280
beams) and 2 (256 beams) must equal the model's, with its header and fan
headers, and no other volume may be sent. Read through the pins after the
stop, ``COUNT_ABANDONED`` must be 1, ``COUNT_UNDERFLOW``,
``COUNT_NOT_LOADED`` and ``COUNT_DROPPED`` 0, and ``VOLUME_NUMBER`` 2.
The run of ``make test-tb-widths`` on the RTL of commit 8ad2077, with the
case and script of commit c49c6a8, gave 292 passed, 0
failed in 2,415 s of wall time, every outcome of the table above as
stated. The run before it, with the script of commit 29958b1, read ``VOLUME_NUMBER`` while
volume 2 was still being sent and let two pings too many fire after the
restart, so its script now polls ``VOLUME_NUMBER`` and stops after ping 25.
On the RTL of the restart load, with pings 24 and 25 expected on slot 0,
the case gave 292 passed, 0 failed in 2,309 s of wall time under a load of
about 20 to 30, slot 0 reading ``LOADING`` at the first poll after its
select. A copy of the RTL with ``run_hold`` and ``select_restart`` held low
fails that poll and ``ping_24_table`` (289 passed, 3 failed).

Three cases with the densest 280-beam table run in CI, each from its own
power-up. In ``sweep_1400_280`` one sweep of eight 256-sample pings is
merged with overlapping weights: each layer takes its own sector at 1.0,
the next at 0.5 and the one before at 0.25, and layer 7 takes every sector
at 0xFFFF, so that its sums reach the widest accumulator value. With
``DETECT_SHIFT`` at 18 the peak bins saturate, 10 in the fans and 69 in
the layers of the model. The beams, fans and projector edges of every ping
must equal the model, and the volume must arrive as the model's 264 datagrams, in order
and byte for byte, fan header datagrams included. ``resets_1400_280``
resets the sdram domain and then the core domain alone, in two parts, as
``resets_1500`` and ``resets_tx_core_1500`` do. The fan writer must drop the
ping that the sdram reset cuts, and every compared ping after each reset
must give beams and a fan of 140 words a bin equal to the model. The sdram
reset closes the bin FIFO, so the dropped ping goes through the refused
path.

Neither of these cases fills the bin FIFO up to its room limit of 359
words, so ``fan_stall_1400_280`` holds the fan writer off the SDRAM instead.
From 600 µs into ping 1 for 149,375 ns (``+fan_stall_ping``,
``+fan_stall_us`` and ``+fan_stall_length_ns``) the testbench forces
``req_ready`` of client 1 low where the arbiter drives it, so that the
arbiter and the fan writer both see the request refused. The arbiter takes
a request only after the last one has ended, so the force cuts no chunk.
``req_valid`` is not forced, because a released register keeps the forced
value until it is assigned again.

A bin of 140 words arrives every 40 µs. While the writer is held, the level
at a beam 0 is the part of a bin still queued plus whole bins, less the
three entries held on the read side (137, 277 and 417 in this case), and
with the page splits of a 280-beam fan it never lies between 360 and 371.
The stall therefore ends 0.73 µs before the beam 0 of bin 18, and the
writer streams 56 words of bin 15 by then, so bin 18 meets a level of 361.
That is above the 280-beam room limit (512 − 8 − 140 − 5 = 359) and within
the 256-beam one (512 − 8 − 128 − 5 = 371), so only the right limit refuses
the bin. The release time was set from the level trace that the testbench
writes (``fan_levels.txt``: the level at every beam 0 of pings 0 and 1, and
at every core cycle from the release to the next beam 0), in which the
level falls by one word in about 10 ns, from 0.10 µs after the release.
The beams and projector edges of every ping and the fans of pings 0 and 2
must equal the model, and the stalled ping must have the outcomes below.

==============================================  ============================================
Check                                           Outcome
==============================================  ============================================
``COUNT_DROPPED``, read through the pins after  Exactly 1, and the other counters that the
ping 2                                          case fixes are 0
``fan_stall_ping_dropped_for_room``             One ping dropped, ping 1, at the first bin
                                                whose level was above 359, every bin
                                                before it taken, during the stall or at
                                                the first bin after it
``fan_stall_drop_under_256_beam_limit``         The level at the drop is at most 371
``fan_stall_drop_reported_by_the_room_check``   The drop is reported in the cycle after
                                                that bin's beam 0
``fan_stall_no_bins_after_drop``                No entry pushed after the drop, and client
                                                1 writes 140 words for each bin taken
``bin_fifo_room_rule``                          Every bin of the run taken whole exactly
                                                when the level of the cycle before its
                                                beam 0 is at most 512 − 8 − B / 2 − 5, and
                                                no bin taken after a drop
``bin_fifo_never_refused``                      ``wr_ready`` never low out of reset, so the
                                                refused path is never taken
``bin_fifo_kept_eight_spare_entries``           The level never above 504
``ping_1_fan_closed_invalid``                   One fan closed, with the valid flag clear
                                                and bins 0 to 17 equal to the model
``ping_1_sweep_not_sent``                       No volume or fan header datagram of sweep 0
==============================================  ============================================

The merger would abandon sweep 0 once its eighth fan closed, which the case
does not run to. Before its simulations, ``make test-tb-resets-tx`` offers
the comparison a dropped ping whose fan has the valid flag set, holds other
bins or is missing, a volume datagram of its sweep, and no fan for the ping
after it or for the last ping, and each must fail. A copy of ``fan_writer``
without the room check failed ten checks of the case with the stall of
release 2.0 (200 µs). A stall that does not end within the run fails
``fan_stall_window``. A copy of ``fan_writer`` whose room limit is left at
its 256-beam value (371) takes bin 18 at 361 and fails 8 checks of the case
(64 passed), among them ``bin_fifo_room_rule``,
``fan_stall_ping_dropped_for_room`` and ``fan_stall_drop_under_256_beam_limit``.
The release time is a fixed time, so a change of the beam path's latency or
of the arbiter's grants can move the level at bin 18 out of the window, and
``fan_stall_drop_under_256_beam_limit`` then fails. The stall must then be
set again from the level trace. The detector's cycle for its two-step shift
moved the level from 362 to 361, one word above 360, the lowest level that
the 280-beam limit refuses, so a cycle or two more of latency on that path
takes bin 18 out of the window.

On the RTL of commit 8ad2077, with the machine under a load of about 25,
``sweep_1400_280`` gave 101 passed, 0 failed in 836 s of wall time (32 ms
simulated) and ``resets_1400_280`` 142 passed, 0 failed in 661 s for its
two parts side by side. A first run of the sweep with a tail of 4 ms after
the eighth ping ended with 247 of the 264 datagrams sent, each equal to the
model, so the tail is now 9 ms. ``make test-tb-280`` runs the three cases
in CI, the sweep, the two reset parts and the stall side by side, and the
sweep sets its time, about as long as ``test-tb-link``, the longest suite.
A log with one all-zero datagram removed, or model files with the table
identifier of one fan header changed, still pass ``volume_0_equal``, and
``volume_0_datagrams_equal`` fails on each.

On the RTL of release 2.0 (commit 64c3232), under a load of about 4, ``make test-tb-280``
gave 316 passed, 0 failed in 684 s of wall time. ``fan_stall_1400_280``
gave 71 of the checks in 258 s beside the other parts (10.5 ms simulated)
and took 240 s alone.

Beside them, ``make test-tb-280`` runs ``merge_reads_1500``, which counts
the merger's reads at the SDRAM pins. One sweep of eight 256-sample pings
with 16 bins and 256 beams at 1,500 m/s is merged with weights that fall
off over two sectors on either side: 0x8000 for the layer's own sector,
0x4000 for the sectors next to it and 0x1000 for those two away, with no
wrap between sectors 0 and 7. That gives 34 nonzero weights, so each fan is
weighted by three to five layers. The testbench logs every read of the fan
header block and of the fans at the SDRAM model (``+fan_read_log``), and
the judge takes the eight fans of the sweep from the header blocks that
were read. Every data word of those fans must be read exactly once and no
other fan word at all (``volume_fan_words_read_once``), whatever the order
of the datagrams. Reads of the header block are counted apart. The volume
must equal the model's (``volume_0_equal``), and its datagrams must be the
model's, in order (``volume_0_datagrams_equal``).

``make test-tb-first-access`` runs ``first_access_1500`` in CI, in about
16 ms of simulated time. After two pings the testbench resets the
sdram domain from ``CONTROL`` writes of its own, 50 µs ahead of the next
ping, arms the snapshot during the reset and releases it so that the ping
start reaches the snapshot on the core cycle where the capture FIFO opens.
One ping later it does the same for the fan writer and the bin FIFO. The
ping start is foreseen from the half-band events, whose pattern of 1,200
and 1,201 core cycles repeats with the beat of the oscillators (every 200
samples at the case's offsets), and the release from the path of the
reset write measured in the same run. A placement that misses its cycle is
made again on the next ping, at most three times. The last run placed both
at the first try and gave 57 passed, 0 failed, in 7.5 minutes of wall time.

``make test-clock-reset`` checks that each ``CONTROL`` bit resets its own
domains and no others.

Restart load through the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make test-tb-restart`` runs four restart cases in CI, side by side and
each from its own power-up, with 256-sample pings and the short tables of 220
samples. Slot 0 holds the 1,400 m/s table (identifier 1) and slot 1 the
1,600 m/s table (identifier 2), both preloaded and committed. Pings 0 and
1 fire on slot 0, pinging is then held, slot 1 is selected during the hold
and two more pings fire after it.

=========================  ===================================================
Case                       Hold and select
=========================  ===================================================
``restart_1400_1600``,     ``RUN`` is cleared 2.25 ms into ping 1, after its
``restart_1400_1600_280``  records have left SDRAM and the spare bank holds
(280 beams)                slot 0 again, and slot 1 is selected at once. It
                           must read ``PENDING`` while ping 1 is formed and
                           then ``LOADING``, with ``STATUS`` bit 5 clear and
                           ``PING_NUMBER`` 1, before ``RUN`` is set again
``restart_link_1400``      300 µs into ping 1, with ``RUN`` set, the board
                           sends zeros on every lane for 1.5 ms, and slot 1
                           is selected once ``STATUS`` bit 3 is clear, which
                           it must still be after the reply. Slot 1 must read
                           ``LOADING`` before the first ping after the outage
``restart_sdram_1400``     ``RUN`` is cleared and slot 1 selected once ping 1
                           has left the beam path, so that its load starts at
                           once. ``CONTROL`` bit 10 is set right after the
                           reply and cleared 50 µs later together with ``RUN``
                           set. Slot 1 must read ``LOADING`` and slot 0
                           ``ACTIVE`` just before the reset ends, and slot 1
                           ``LOADING`` again before the first ping fires
=========================  ===================================================

The testbench confirms that the sdram reset met the load. Slot 1 must read
``LOADING`` with the spare bank not yet loaded when the reset starts
(``restart_load_cut_by_sdram_reset``). A probe then samples slot 1 in
every core cycle, and the judge holds it to the bounds of the interface
specification (restart load): ``LOADING`` in every cycle of the reset
(``restart_slot_loading_through_sdram_reset``), ``PENDING`` within 1 µs
of its end with no other state between
(``restart_slot_pending_after_sdram_reset``), and ``LOADING`` again 64 to
72 core cycles later (``restart_slot_loading_after_pending``). The judge
takes every mark that the board decodes as a fired ping and requires the
following.

* No mark between the select and ``RUN`` set, or the end of the outage.
* The echoed numbers count 0, 1, 2 and so on, so no ping number is skipped.
* Each ping's beams equal the model on its own slot, slot 0 before the
  select and slot 1 after the restart, at the stave offset of its mark, and
  the two tables give different beams for the first ping after the restart.
* Each ping has exactly one fan whose header holds its ping number, its
  sweep and sector, the slot, beam count, bin count, valid flag alone,
  first overlapping bin and table identifier of that slot, and whose bins
  equal the model. A sweep starts at position 0 after its eighth ping and
  at the first ping after a ping period without one, so the first ping
  after the restart is ping 2 at position 0 of sweep 1. The ping that the
  outage cuts must have one fan, with the valid flag clear and the link
  lost flag set.
* No fan names a ping that did not fire, the projector edges of every
  whole ping are within a tick of the model, and no volume is sent.
* Read through the pins after the last ping, ``COUNT_ABANDONED`` is 1 for
  the sweep cut short,
  ``COUNT_DROPPED``, ``COUNT_ORPHAN_MARK``,
  ``COUNT_ORPHAN_PING``, ``COUNT_UNDERFLOW``, ``COUNT_NOT_LOADED`` and
  ``COUNT_DUTY`` are 0, ``COUNT_LINK_LOST`` is 1 in the outage case and 0
  otherwise, slot 1 reads ``ACTIVE``, slot 0 ``COMMITTED`` and
  ``SLOT_SELECT`` 0x11. ``COUNT_CRC`` is not judged.

``restart_widths_1500`` runs in ``make test-tb-sweep`` (release, outside
CI), because its merged sweep needs eight pings and 39 ms of
simulated time. Slot 0 holds a 256-beam and slot 1 a 280-beam table at
1,500 m/s. ``RUN`` is cleared 2.25 ms into ping 1 and slot 1 selected as in
``restart_1400_1600``, and after the restart eight pings fire. Besides the
checks above, sweep 1 must be merged at 280 beams, every datagram of volume
1 equal to the volume that the model merges from the fans of those eight
pings at their own marks, and volume 0 must be missing.

On the RTL of the restart load, ``restart_1400_1600``,
``restart_1400_1600_280``, ``restart_link_1400`` and ``restart_sdram_1400``
gave 95, 95, 92 and 90 passed, 0 failed, and ``make test-tb-restart``
376 passed, 0 failed in 470 s of wall time. ``restart_widths_1500`` gave
109 passed, 0 failed in 1,624 s. In ``restart_link_1400`` slot 1 read ``PENDING`` until the period
of the cut ping had ended, about 2.2 ms after the select, and ``LOADING``
70 µs before the link was up again. A copy of the RTL with ``run_hold`` and
``select_restart`` held low fails 7, 7, 6, 2 and 10 checks of
``restart_1400_1600``, ``restart_1400_1600_280``, ``restart_link_1400``,
``restart_sdram_1400`` and ``restart_widths_1500``: the first ping after
the restart uses the old table, except in the sdram case, where the reset
finds no load to cut.

With the slot states and the count of the sdram case judged,
``restart_sdram_1400`` gave 92 passed, 2 failed on the RTL before commit
17c5006. Slot 1 read ``LOADING`` in all 6,324 core cycles of the reset,
``PENDING`` from 145.8 ns after its end for 64 core cycles, and then
``LOADING`` until the first ping. The two failures were
``COUNT_ABANDONED``, which read 0 where 1 is specified, and
``phy_script_complete``, which counts that word, because the sdram reset
cleared the merger's record of the open sweep (design review R62). With
that record outside the reset, the case gave 94 passed, 0 failed on commit
17c5006.

Beside the restart cases, ``make test-tb-restart`` runs three cases of a
link outage with ``RUN`` set and no select, each from its own power-up,
with 256-sample pings, ``BINS`` 64 and the 1,400 m/s table in slot 0. The
board sends zeros for 300 frame periods (187.5 µs), timed from the mark of
ping 0 (``+drop0_delay_ns``, ``+drop0_length_ns`` and ``+drop0_lanes``).

=====================  ========================================================
Case                   Outage
=====================  ========================================================
``outage_early_1400``  Every lane, from 60 µs (96 stave samples) after the
                       mark, before the ping's first sweep of the beams
``outage_lane0_1400``  Lane 0 alone, from 60 µs after the mark
``outage_late_1400``   Every lane, from 197 µs after the mark, after the
                       ping's first bin
=====================  ========================================================

The host script follows ``STATUS`` bit 3 down and up again, and clears
``RUN`` once ping 2 has started. The drop must fall in the period of ping 0
and two pings must fire after it, with the echoed numbers 0, 1 and 2.
Every fired ping must have exactly one fan (``ping_<n>_one_fan``), and
exactly one header with its number must be written at the SDRAM pins
(``outage_one_header_written_per_ping``, from ``+fan_header_log``). The fan
of ping 0 must have the valid flag clear and the link lost flag set
(``ping_0_fan_link_lost``), and the beams and fan of every later ping must
equal the model, with the header of the restart cases. No fan may name a
ping that did not fire, and ``COUNT_LINK_LOST`` must read 1.

Clock crossings
~~~~~~~~~~~~~~~

Every signal that leaves its domain passes one of the cells of
``rtl/common``. The bound is the largest routed delay allowed from the last
source flip-flop to the first destination flip-flop. It is the smaller of
the two clock periods, which is 8.33 ns for every crossing among link, core,
tx and sdram, and 8.0 ns for every crossing with an Ethernet domain. The Gray pointers of a FIFO then change at most once in
flight, and a ``bus_sync`` word has settled before its request is seen.

=======  =======  =====================================  ==============================  ========
From     To       What crosses                           Cell                            Bound
=======  =======  =====================================  ==============================  ========
link     core     Frame words of each lane               ``async_fifo`` 512 × 36, one    8.33 ns
                                                         per lane
link     core     Bad-frame event of each lane           ``pulse_sync``                  8.33 ns
link     core     Lane lock, 8 bits                      ``sync_bits``                   8.33 ns
link     core     Lane eye of each lane, 23 bits         ``bus_sync``, one per lane      8.33 ns
link     tx       Good-frame toggle of each lane         ``sync_bits``                   8.33 ns
link     tx       Link clock divider, bit 3              ``sync_bits``                   8.33 ns
tx       link     ``link_clock_absent``                  ``reset_sync``                  8.33 ns
tx       core     Ping descriptors                       ``async_fifo`` 16 × 54          8.33 ns
tx       core     Link lost, pinging                     ``sync_bits``                   8.33 ns
tx       core     Limiter and link-loss events           Reset-free toggles and          8.33 ns
                                                         ``sync_bits``
core     tx       Ping and sweep registers               ``bus_sync``, 50 bits           8.33 ns
core     tx       Projector delay writes                 ``bus_sync``, 19 bits           8.33 ns
core     tx       Core reset                             ``reset_sync``                  8.33 ns
core     sdram    Table stream commands                  ``bus_sync``, 4 bits            8.33 ns
sdram    core     Stream and flush done                  ``pulse_sync``                  8.33 ns
sdram    core     Reader reset                           ``sync_bits``                   8.33 ns
sdram    core     Initial block words                    ``async_fifo`` 512 × 32         8.33 ns
sdram    core     Segment records                        ``async_fifo`` 2,048 × 128      8.33 ns
core     sdram    Fan bins and ping events               ``async_fifo`` 512 × 35         8.33 ns
sdram    core     Fan closes, for the lost-fan count     Reset-free toggle and           8.33 ns
                                                         ``sync_bits``
sdram    core     sdram reset, for the lost-fan count    ``reset_sync``                  8.33 ns
core     sdram    Slot data and burst requests           ``async_fifo`` 512 × 32 and     8.33 ns
                                                         16 × 33
sdram    core     Slot bursts written, 6-bit Gray count  ``sync_bits``                   8.33 ns
eth_rx   core     Received frames and descriptors        ``async_fifo`` 512 × 32 and     8.0 ns
                                                         32 entries
eth_rx   core     Bad-frame event                        ``pulse_sync``                  8.0 ns
eth_rx   core     Good-frame event                       ``pulse_sync``                  8.0 ns
eth_rx   core     Receive delay cell state               ``bus_sync``, 15 bits           8.0 ns
core     eth_rx   Receive delay target word              ``bus_sync``, 7 bits            8.0 ns
eth_rx   core     PHY clock divider, bit 3               ``sync_bits``                   8.0 ns
core     eth_tx   Reply frames and descriptors           ``async_fifo`` 512 × 32 and     8.0 ns
                                                         32 × 11
core     eth_tx   Station and data addresses             ``bus_sync``                    8.0 ns
any      any      FIFO and port holds                    ``reset_sync``                  smaller
                                                                                         period
core     sdram    Merge weight writes                    ``bus_sync``, 23 bits           8.33 ns
core     eth_tx   ``VOLUME_PACE``                        ``bus_sync``, 16 bits           8.0 ns
sdram    core     Volume number                          ``bus_sync``, 17 bits           8.33 ns
sdram    core     Abandoned volume event                 ``pulse_sync``                  8.33 ns
sdram    eth_tx   Volume payloads                        ``async_fifo`` 512 × 34         8.0 ns
core     sdram    Snapshot samples                       ``async_fifo`` 512 × 34         8.33 ns
core     sdram    Core reset, for the snapshot           ``sync_bits``                   8.33 ns
sdram    core     Snapshot busy                          ``sync_bits``                   8.33 ns
sdram    eth_tx   Snapshot payloads                      ``async_fifo`` 512 × 34         8.0 ns
core     sdram    Commit of a slot, length and CRC       ``bus_sync``, 67 bits           8.33 ns
sdram    core     Check result                           ``bus_sync``, 7 bits            8.33 ns
sdram    core     sdram reset, for the checker           ``sync_bits``                   8.33 ns
sdram    core     SDRAM ready (``STATUS`` bit 6)         ``sync_bits``                   8.33 ns
PLL      core     Lock of PLL A, B and C (``STATUS``     ``sync_bits``                   none
                  bits 0 to 2)
=======  =======  =====================================  ==============================  ========

A PLL ``LOCK`` output has no clock, so its crossing has no bound.

nextpnr for ECP5 ignores maximum-delay and false-path constraints, so the
bounds cannot be set in the constraints. ``make crossings`` reads instead
the detailed net timings of a routed run (``make pnr``) and checks every
net that leaves its clock domain. It fails any of the following:

- a crossing that is not flip-flop to flip-flop,
- a first flip-flop in the destination domain that drives anything but
  the next stage in that domain, except the flip-flops of a ``bus_sync``
  that capture its word and fresh flag, which stand still while the
  request is seen,
- a source without a clock (a PLL ``LOCK`` output, or a pin into the core
  domain) that reaches a flip-flop other than the first stage of a
  ``sync_bits``,
- a reset from another domain into an LSR input outside the chains of the
  ``reset_sync`` instances, which the check names,
- a pair of domains that the table does not list, and any delay over its
  bound.

A reset carried on a global line is traced
through its DCCA to the flip-flop that drives it, and its delay is the
arrival at the destination flip-flop from that flip-flop's clock edge,
which includes the route into the DCCA. ``make release`` runs it on four
seeds. On run 1 it found design review R28. On run 18, seed 3, it passed
every pair (13 passed, worst 2.93 ns), and on run 19 it passed every pair
on each of seeds 2, 3 and 4 (13 passed). Those runs judged the pairs and
the bounds alone. With the rules on first flip-flops, sources without a
clock and reset chains, it passed every pair on each of seeds 1 to 4 of
run 38 (commit bdc0db5, 20 passed, ``runs/pnr_23``).

``make synth``, and with it CI, applies the same rules to the synthesized
netlist (``make crossings-netlist``). The domains then come from the clock
nets, and no delay is judged.

A ``pulse_sync`` holds each side while the other is in reset, so a reset
never creates an event. A source pulse sent while the destination is in
reset, or within three source cycles after that reset ends, is dropped. The
tx domain sends its limiter and link-loss events over toggles without reset
and ignores them for three core cycles after a core reset.

A ``bus_sync`` keeps its handshake across a reset of either side and never
shows a reset as a word. No reset reaches its request, acknowledge and
refresh toggles, the held word or their synchronizers, and a side that
leaves reset asks for the word again.

A ``bus_sync`` takes a word at a rising ``src_clk`` edge with ``src_valid``
high. A word given while ``src_busy`` is high replaces the one still
waiting. ``src_busy`` is high from the cycle after a word is taken until
the destination acknowledges it. With S and D the source and destination
periods, a taken word reaches ``dst_data`` within 2S + 4D, and ``dst_valid``
is high for the next destination cycle. A sender that waits for
``src_busy`` can send every 6S + 5D.

===========  ==========================================================
Reset        Outcome
===========  ==========================================================
Destination  ``dst_data`` is zero and nothing is acknowledged during the
             reset. A word in flight, or taken during the reset, is
             delivered once with ``dst_valid`` in the first cycle after
             the reset. A word whose ``dst_valid`` cycle the reset cuts is
             delivered again. With no new word, ``dst_data`` equals the
             source's last word within 6S + 6D of the release, without
             ``dst_valid``.
Source       A word whose request has toggled is delivered once. A word
             taken in the two source cycles before the assertion, or still
             waiting behind a refresh, is dropped. After the release,
             ``dst_data`` shows zero, or the word taken in the first cycle,
             within 6S + 9D, without ``dst_valid`` for the zero.
===========  ==========================================================

A word taken while a refresh is in flight waits up to 5S + 5D longer. The
destination figure is the refresh toggle (2D), its synchronizer (3S), queue
and start (2S), the request toggle (S), the request synchronizer (3D) and
the capture (D). The source figure is one open handshake (5S + 5D) plus
start and capture (S + 4D). ``make test-bus-sync`` resets each side alone
at every 250 ps of the handshake, at eight clock ratios, and checks the
bounds of its two-edge synchronizers (5S + 5D, 5S + 7D and delivery within
2S + 3D). On the table command crossing a word dropped by a source reset
is ``COMMAND_NONE``, and on the register and address crossings the next
refresh replaces it. After an sdram reset, a table command or commit in
flight is now delivered, so the core's commit re-send can give one extra
check of the same slot, whose result the core ignores.

Sizes and margins
-----------------

Link frame
~~~~~~~~~~

A lane carries eight 16-bit staves, 128 payload bits per sample. The frame
adds an 8-bit sync word, the ping mark, a 4-bit ping number, a status bit and
an 8-bit CRC, 22 bits of overhead, for 150 bits. At 1.6 MS/s a frame is
625 ns and the line rate is 150 × 1.6 MHz = 240 Mb/s, of which 204.8 Mb/s is
payload. The forwarded 120 MHz clock carries two bits per cycle, so a frame is
exactly 75 link cycles.

Lane skew and link FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~

The board may skew a lane by two bit periods (8.33 ns). Each lane centres its
own sampling point and finds its own frame boundary, so skew inside a bit is
taken by the delay taps and whole bits by the bit slip. Skew near a frame
end can still leave one lane's frame a whole frame earlier or later in its
FIFO than the others, and that case is why the aligner starts every lane on a
marked frame.

A frame FIFO is 512 words of 36 bits, one DP16KD, which holds 128 frames.
Alignment needs only the skew of one frame plus the synchronizer delay, a
few frames. The aligner drops the marked frame of a held lane once 256
words (64 frames) have piled up behind it, and waits for the next mark. The link and core clocks differ only
by the oscillator tolerances, and the aligner can pop one frame every 74
cycles against one that arrives every 75, so the FIFOs never fill while
frames flow.

Down-converter budget
~~~~~~~~~~~~~~~~~~~~~

A baseband output takes 64 staves × 17 cycles = 1,088 of the 1,200 core
cycles of a sample period, which leaves 112 cycles (9 %). The half-band takes
64 × 8 = 512 cycles per output.

Stave buffer depth
~~~~~~~~~~~~~~~~~~

A delay spans −256 to 255 quanta, which is −8 to +7 half-samples plus the
fraction, so the sweep of beam sample ``n`` reads half-samples ``2n − 8`` to
``2n + 8``, 17 entries per stave. The half-band writes output ``j`` and its
midpoint only after output ``j + 4`` has arrived, and the sweep of ``n``
starts once ``half_ready_sample`` has reached ``n + 4``. Half-samples up to
``2n + 9`` are then written, one ahead of the highest read. While the sweep
runs, the next output writes ``2n + 10`` and ``2n + 11``.

A write of half-sample ``w`` into the 64-entry buffer replaces ``w − 64``.
The sweep of ``n`` is safe as long as no write passes ``2n − 8 + 63 =
2n + 55``. Writes reach ``2n + 11`` during the sweep, so the buffer leaves
44 half-samples, about 22 sample periods, between the half-band and the
oldest entry in use. Sixty-four entries for four staves of 32 bits fit one
DP16KD per copy, so a smaller buffer would save nothing.

Cycle budget
~~~~~~~~~~~~

A sample period is 1,200 core cycles (120 MHz × 10 µs). The sweep takes
4 × 256 = 1,024 cycles, or 4 × 280 = 1,120 in the second release, plus about
4 cycles to finish its last lookup. The chain fill of 42 cycles and the 4
output cycles overlap the next sweep, because a new sweep can be issued
while the last beams of the previous one are still in the chain.

The core and the sample clock come from different oscillators, so a sample
arrives every 1,200 core cycles only within their tolerances, and its
arrival jitters by a few cycles through the synchronizers and the pop
spacing of the aligner. At 280 beams the sweep leaves 1,200 − 1,124 = 76
cycles (6 %). That is far more than the jitter and than any oscillator
offset (100 ppm is 0.12 cycles a sample). One sweep request can also wait behind the running one, so
a sample arriving early delays its sweep instead of losing it, and only a
second request on top counts as an overrun.

Measured through the pins by ``make test-tb-rates`` on the RTL of commit
8ad2077 (run record ``runs/tb_rates``): 1,028 cycles in every one of the
40,000 sweeps of two back-to-back full-length pings at 256 beams, the
smallest slack 171 cycles over 39,999 samples, sample periods of 1,200 to
1,201 cycles and no overrun. At 280 beams the full-length run of the
release 2.0 run on commit 30c648d (the RTL of commit 64c3232,
``runs/release_5``) measured 1,124 cycles in every one of the 40,000
sweeps of its two pings (1,120 of the budget and 4 to finish), the
smallest slack 75 cycles over 39,999 samples, sample periods of 1,200 to
1,201 cycles and no overrun, as the short form had.

The block RAM output registers of the expander's vector and aperture
reads, the record FIFO and the weight RAMs (``runs/ooc_beam_01``) take the
place of the fabric registers that followed those reads, so the lookup,
the chain latency and the sweep keep their cycle counts. The short rate
cases on that working tree measured the same figures: 1,028 cycles and a
smallest slack of 171 at 256 beams (``make test-tb-rates-short``), and
1,124 cycles and 75 at 280 beams (``make test-tb-rates-short-280``), each
188 passed, 0 failed over 511 samples with no overrun.

Clock tolerances
~~~~~~~~~~~~~~~~

The image assumes these source tolerances. They are not yet confirmed
against the parts of the board.

=========================  ==========  ==========================================
Source                     Tolerance   Clocks that follow it
=========================  ==========  ==========================================
25 MHz board oscillator    ±50 ppm     core, sdram, eth_tx
12.8 MHz TCXO              ±50 ppm     tx, and through the board the sample
                                       clock, the line rate and link
PHY receive clock          ±100 ppm    eth_rx (the limit of IEEE 802.3)
=========================  ==========  ==========================================

Core and tx can then differ by 100 ppm, and eth_rx and eth_tx by 150 ppm.
At 100 ppm a baseband sample arrives within 0.12 core cycles of 1,200,
the lane aligner pops at most one frame every 74 cycles against one every
75, and the arrival of the frames moves by a whole core cycle every 83 µs,
so every crossing sees every phase within a short run. At 150 ppm a received
frame of 1,518 bytes is 0.23 bytes longer or shorter in eth_tx time, which
the frame FIFOs absorb because they commit whole frames. ``make
test-tb-drift`` runs the short case with the oscillator at one end of its
tolerance and the TCXO and PHY at the other, in both directions.

Prefetch FIFO
~~~~~~~~~~~~~

The segment records of a ping are streamed from SDRAM into a 2,048-record
FIFO, which keeps the 95 bits of each record that the expander reads
(2,048 × 95 bits) and returns the reserved bits as zero. The stream reads
ahead into the next ping as soon as the current ping's records have left
SDRAM, so the FIFO is full when focusing
begins. The arbiter guarantees client 0 600 words in every 1,000 sdram
cycles, which is 150 records in every 10 µs sample period (240 MB/s).

The records are dense near 1 m. Measured on the six production tables, the
boundary ``N0`` takes one record per beam and the peak after it is 154 to
174 records per sample. The loader model of ``model/sonar/loader.py`` starts
full at ``N0 − 1``, takes each boundary's records in the sample before it and
refills 150 after them. On the worst table (280 beams at 1,400 m/s) the level
falls to 1,646 of 2,048 at boundary 156. That table would still pass at 99
records per sample, or with a FIFO of 402 records at 150 per sample, so the
rate has a margin of about 50 % and the depth about five times its need.
Through the pins the lowest level was 1,902 at 256 beams at full length
(``runs/tb_rates``) and 236 on the 280-beam short ping. On the worst table
at full length, 280 beams at 1,400 m/s, it was 1,882 in the first ping and
1,892 in the second, at samples 143 and 142, against the loader model's
1,646 (``runs/release_5``, on the RTL of commit 64c3232; 1,885 and 1,895
in ``runs/release_4``, whose first ping started 25.6 ms earlier). The FIFO holds
more than the model predicts, most likely because the model refills at the
guaranteed 150 records a sample, while the stream, first in priority, can
take more whenever the memory is free. The run does not record the refill
rate, so this reason is not measured.

A full-range table has left SDRAM by sample 1,561 to 2,247. The next initial
block is then 41,472 bytes at 256 beams and 44,544 bytes at 280 (weights,
initial apertures and codes), about 18.6 sample periods at the guaranteed
rate. Both finish long before the ping ends at 20,000 samples. A ping
shorter than about 2,300 samples needs a table that ends earlier, as
the `delay quantum document <delay_quantum.rst>`__ explains.

FIFO depths of the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ===========  =============================================
FIFO                       Depth        Need
=========================  ===========  =============================================
Link frames, per lane      128 frames   A few frames of skew and synchronizer delay
Ping descriptors           16           One descriptor per ping, at most one ping in
                                        256 samples, paired within 34 µs
Initial block words        512 words    Refilled at the guaranteed rate, drained at
                                        up to one word in two cycles by the bank
                                        loader
Segment records            2,048        402 on the worst table, derived above
Fan bins                   512 words    A bin is 128 words (140 at 280 beams) every
                                        40 µs, and about three bins fit
Received frames            512 words    One frame of up to 1,518 bytes (380 words)
Replies                    512 words    One ICMP echo reply of a full frame (380
                                        words), or several command replies
Slot data                  512 words    One ``SLOT_WRITE`` of 1,424 bytes (356 words)
Snapshot capture           512 words    One output of 64 words every 10 µs, pushed
                                        only when it fits whole
Volume datagrams           512 words    One datagram of 6 header words and two bins,
                                        286 words at 280 beams (262 at 256)
Snapshot datagrams         512 words    One datagram of 6 header words and four
                                        samples of 64 staves, 262 words
=========================  ===========  =============================================

The descriptor FIFOs of the host port hold 32 frames each.

SDRAM budget
~~~~~~~~~~~~

The SDRAM peaks at 400 MB/s (32 bits at 100 MHz). Refresh takes 7 of every
700 cycles, and a chunk that opens a new row loses about 9 cycles to
precharge (3), the ACTIVE to its access (3) and CAS latency (3), so 32-word
chunks that each open a row would give 309 MB/s, and chunks that continue
in an open row give more.
The budget takes 340 MB/s as usable, and the target of the requirement is a
load under a fifth of that, 68 MB/s. The target is an average over one
ping period (``PING_SAMPLES`` × 10 µs, 200 ms by default), because the table
stream is far above it during the near field of every ping. Every client
counts in the ping periods in which its accesses fall, the volume merger's
reads too.

==========================  ==================  ===========================
Client                      Per ping period     Peak
==========================  ==================  ===========================
0 Table stream              2.5 MB/s            240 MB/s guaranteed, while
                            (2.7 at 280)        the near field is refilled
1 Fan writer                12.8 MB/s           Same, in 512-byte bins
                            (14.0 at 280)
2 Snapshot capture          5.2 MB/s            25.6 MB/s while capturing,
                                                40 MB/s guaranteed
3 Volume merger             24.3 MB/s           Paced by ``VOLUME_PACE``
                            (26.4 at 280)
4 Snapshot readout          5.2 MB/s            Paced by Ethernet
5 Host slot writes          under 1 MB/s        One 1,424-byte write at a
                                                time
6 Table checker             under 1 MB/s        One image per commit
Total                       under 52 MB/s (56)
==========================  ==================  ===========================

The table stream is at most 30,902 records of 16 bytes plus one initial
block per ping, 0.54 MB at five pings a second. A fan is 256 beams × 5,000
bins × 2 bytes = 2.56 MB per ping. A snapshot is 4,096 samples × 64 staves
× 4 bytes = 1 MiB, at most one per ping period. The total assumes a
snapshot in the same ping period as the busiest period of the volume read,
and leaves 12.5 MB/s (18 % of the target) at 280 beams.

The merger reads every fan of a sweep once per volume, 8 × 2.56 MB = 20.5
MB (22.4 MB at 280 beams), and sends it as 20,008 datagrams, so it reads
4B bytes per datagram on average (1,024 bytes, 1,120 at 280 beams). The
datagram sender holds a whole datagram before it transmits, and the
merger's output FIFO offers the next one ``VOLUME_PACE`` cycles of 125 MHz
after the sender has taken the last payload word. Datagrams therefore start ``VOLUME_PACE``
plus about B + 6 cycles apart, as long as that is longer than a datagram
on the wire (1,114 cycles, 1,210 at 280 beams). At the default of 5,000
the short rate runs measured 42.1 µs (about 5,260 cycles) at 256 beams and
42.4 µs (about 5,300 cycles) at 280. The merger then reads 24.3 MB/s (26.4
MB/s) in every ping period that the read-out covers, and a full volume
takes 842 ms (848 ms), 0.53 of the 1.6 s sweep. The volume must leave
within a sweep, which bounds ``VOLUME_PACE`` below about 9,700, and the
merger must stay under the 38.9 MB/s left by the other clients at 280
beams, which bounds it above about 3,300. A host that writes a smaller
pace exceeds the target. At a pace of 40 the volume leaves at the line
rate and the merger alone reads 94 MB/s in its busiest ping period (short
runs in the table below).

The rate run judges the busiest ping period as the sum of three figures,
against 68 MB/s in every case:

- The busiest of the image's two ping periods, each from its mark for
  ``PING_SAMPLES`` × 10 µs, without clients 2, 3 and 4.
- One snapshot, spread over a ping period or over its own span where that
  is longer (see below).
- The highest client 3 rate over any window of one ping period in the
  volume part, slid in steps of the rate monitor's rows (100 µs, or 40 µs
  on 256-sample pings so that a row falls on every period and millisecond).

The pings and the volume are separate simulations, so the sum places the
worst period of the volume read on the busiest ping. ``RATES_PART=all``
takes the same sum from its one simulation. On short pings the table
stream, the host slot writes and the table checker are spread over the
default period of 200 ms, because a short ping carries a whole near-field
table stream, while the fan writer and the merger keep their measured
rates, because fan bins grow with the ping length and the merger follows
``VOLUME_PACE``. The short cases' tables end at sample 220, so their table
stream over 200 ms (0.9 MB/s, 1.0 at 280 beams) is below that of a full
ping by about 1.6 MB/s. On 256-sample pings a period holds only about six
bin pairs of the volume, so the merger's short figure can be up to 3 MB/s
above its steady rate.

The rate cases merge with overlapping weights (``MERGE_WEIGHT`` 0x8000 where
the layer equals the sector, 0x4000 one sector away, 0x1000 two away, 34
nonzero weights) and never write ``VOLUME_PACE``. The run fails
``volume_pace_default`` if a case writes it or the reset value cannot be
read from ``host_pkg``.

Measured at the SDRAM model's pins by ``make test-tb-rates`` on the RTL of
commit 8ad2077 (``runs/tb_rates``), at 256 beams without snapshots: 15.3
MB/s over each of two full-length ping periods (table stream 2.46, fan
writer 12.8) against 68 MB/s, and the peak over 1 ms was 172 MB/s, in the
near field. Refresh took 7 of every 700 cycles, and the row cost, at the 7
cycles per ACTIVE that this budget took before commit 58c3269, was 0.059
cycles per data beat, so this access pattern could use 374 MB/s against
the 340 MB/s taken as usable.

At 280 beams, in the release 2.0 run on commit 30c648d (the RTL of commit
64c3232, ``runs/release_5``), with a snapshot armed: the first full-length
ping took 27.2 MB/s with its snapshot (table stream 2.69, fan writer
13.99, snapshot capture 5.24 and read-out 5.24) and the second 16.7 MB/s.
The peak over 1 ms was 213 MB/s, in the first ping's near field with the
table checker and the snapshot capture, against 340. Refresh took 7 of
every 700 cycles. At 10 cycles per ACTIVE the row cost was 0.104 cycles
per data beat in the pings (usable rate at that pattern 359 MB/s). The
snapshot adds 10.5 MB/s to its ping, as the table above assumes, and
changes no other compared figure.

Neither full-length run has been made with the default pace of 5,000 and
the overlapping weights, so the full-length load with the volume read is
the derivation above, 27.2 + 26.4 = 53.6 MB/s at 280 beams with the
snapshot, not a measurement.

The short figures below come from ``tests/tb/rates.py`` with this judge on
the cases of ``make test-tb-rates-short`` and ``make
test-tb-rates-short-280``, on the RTL of commit b6155c9 at its reset pace
of 40 and with the reset value set to 5,000. They were taken with the
default (diagonal) merge weights, with which the merger of that commit
also reads every fan once. The committed cases with the overlapping
weights have not been run on a merger that reads every fan once. The pings
part does not depend on the pace or the weights.

===================================  ==================  ==================
Short-run figure                     256 beams           280 beams
===================================  ==================  ==================
Busiest ping period, 200 ms basis    13.7 MB/s           15.0 MB/s
Pace 40, merger's busiest period     93.5 MB/s           94.1 MB/s
Pace 40, judged sum                  107 MB/s (fails)    109 MB/s (fails)
Pace 5,000, merger's busiest period  24.7 MB/s           26.8 MB/s
Pace 5,000, judged sum               38.4 MB/s           41.8 MB/s
Pace 5,000, volume read-out          11.15 ms            11.21 ms
Pace 5,000, volume peak over 1 ms    136 MB/s            140 MB/s
===================================  ==================  ==================

The read-out is judged against the sweep (20.5 ms on these pings), and
the RGMII line was 20.5 % busy over it at 256 beams and 22.2 % at 280.

With the access three cycles after its ACTIVE instead of four, the row
cost is 9 cycles per ACTIVE instead of 10. ``make test-tb-rates-short`` and ``make
test-tb-rates-short-280`` on the working tree with that change and the
arbiter's count of four chunks for client 2, against the same
targets on the RTL of release 2.0 (188 passed, 0 failed in each of the four
runs), changed only these SDRAM figures of the pings:

==============================  =====================  =====================
Short-run figure                Release 2.0 RTL        Present RTL
==============================  =====================  =====================
256 beams, pings                505 ACTIVE, 0.0471     504 ACTIVE, 0.0423
                                cycles a beat,         cycles a beat,
                                378 MB/s usable        380 MB/s usable
256 beams, ping 0 load          83.8 MB/s              83.7 MB/s
280 beams, pings                632 ACTIVE, 0.0486,    627 ACTIVE, 0.0434,
                                378 MB/s               380 MB/s
280 beams, lowest record FIFO   235 records            236 records
==============================  =====================  =====================

The lowest record FIFO level is that of ping 0. The loads of the other
pings, the 1 ms peaks of the pings (192 and 211 MB/s), the refresh share,
the engine cycles and the slack did not change.

The snapshot clients are measured rather than taken from the table
above. The rate run arms a snapshot before ``RUN`` with ``SNAP_START`` at
0, so the capture starts with the first ping and shares its near field
with the table stream. On full-length pings the capture and its read-out
both end inside the first ping period, whose load therefore holds a whole
snapshot. The judge requires the following figures.

======================================  =============================================
Figure                                  Requirement
======================================  =============================================
Snapshot datagrams                      1,024, equal to the model's baseband of the
                                        64 staves
Client 2 and client 4 words             262,144 each (1 MiB)
Client 2 peak over 1 ms                 At most 40 MB/s, the guaranteed share
Busiest ping with one snapshot          Under 68 MB/s (scaled on short pings)
Busiest ping period with the snapshot   Under 68 MB/s (short pings as above)
and the volume read
RGMII occupancy with snapshots          Under 1 over a sweep
======================================  =============================================

For the busiest ping with one snapshot, the ping is taken without clients
2 and 4, and one snapshot is added, spread over a ping period or over its
own span from the ping mark to its last datagram where that is longer. The
span bounds the rate because a ``SNAPSHOT`` is refused while one runs, and
it sets the number of snapshots in a sweep for the RGMII figure. On
256-sample pings the span is about 52 ms, so you should not expect one
snapshot per 2.56 ms ping.

The short cases of CI (``rates_short_1400`` and ``rates_short_1400_280``)
arm no snapshot, because its 41 ms of capture made the short run take 30
minutes instead of 5. The figures below come from the short cases with a
snapshot armed, on commit ff3bbe9, before that was turned off. On these pings the 41 ms capture spans every ping
period, so each period carries about 25 MB/s of client 2 and its load rises
by that much. The 1 ms peak and the row cost rise for the same reason.
Engine cycles, schedule slack and the lowest record FIFO level at 256
beams are those of the run without the snapshot, because the table stream
keeps its guaranteed share.

=================================  ==================  ==================
Short-run figure                   256 beams           280 beams
=================================  ==================  ==================
Snapshot datagrams                 1,024, equal        1,024, equal
Client 2 and client 4 words        262,144 each        262,144 each
Client 2 peak over 1 ms            25.9 MB/s           25.9 MB/s
Client 4 peak over 1 ms            94.0 MB/s           94.0 MB/s
Snapshot span from the ping mark   52.3 ms             52.3 ms
Ping 0 and ping 1 load             109 and 109 MB/s    136 and 117 MB/s
Busiest ping with one snapshot     124 MB/s            151 MB/s
Peak over 1 ms                     218 MB/s            236 MB/s
RGMII occupancy with snapshots     0.286               0.296
=================================  ==================  ==================

The load limit of a single ping with or without a snapshot is scaled by
the ping period, so on these short pings it is the usable rate itself (340
MB/s).

In the first milliseconds of a ping the table stream, the fan writer and a
snapshot capture can together take 280 MB/s, 82 % of the usable rate. That
peak is safe only because the two clients that cannot wait have guaranteed
shares (600 and 100 of every 1,000 cycles), the merger and the snapshot
readout are paced, and every other client is served within 2,048 cycles
once it is overdue.

Beam count
~~~~~~~~~~

The beam path takes the beam count of each ping from its table header, and
the detector, fan writer and volume merger follow it, so the second release
changes the sizes below and no RAM. A fan word holds two beams, so a bin is
``B / 2`` words for ``B`` beams. The fan, layer and datagram formats are
those of the `interface specification <interface.rst>`__ ("Fans and
volumes"). The figures are for the default of 5,000 bins and were
checked against ``fans.fan_file_bytes`` and ``datagrams.volume_datagrams``
of the model.

=============================  ===========  ===========  ==========================================
Size                           256 beams    280 beams    Derivation
=============================  ===========  ===========  ==========================================
Bin in the fan FIFO            128 words    140 words    B / 2
Fan writer room limit          371 words    359 words    Highest FIFO level that takes a bin,
                                                         512 − 8 − B / 2 − 5 in ``fan_writer``
Fan of one ping                2,560,032    2,800,032    2B × 5,000 bytes and the 32-byte header
                               bytes        bytes
Fan buffer at 5,600 bins       716,800      784,000      Of the 786,432-word stride of a buffer
                               words        words        (``FAN_STRIDE_WORD``)
Fan writes, merger reads       12.8 MB/s    14.0 MB/s    One fan a ping at five pings a second
Volume layer                   2,560,000    2,800,000    2B × 5,000 bytes
                               bytes        bytes
Merger output FIFO             262 words    286 words    6 header words and two bins
Volume datagram on the wire    1,114 bytes  1,210 bytes  Payload of 24 + 4B bytes, 66 bytes of
                                                         UDP, IPv4, Ethernet, FCS, preamble and
                                                         gap
Datagrams of a volume          20,008       20,008       8 layers × 2,500 bin pairs, 8 fan headers
Volume read-out, line bound    184.6 ms     200.0 ms     8.912 µs and 9.680 µs on the wire, each
                                                         with ``VOLUME_PACE`` (0.32 µs)
Volume read-out, short         2.89 ms      3.13 ms      Measured, 256 volume and 8 fan header
                                                         datagrams of 64 bins
Volume read-out                219 ms       239 ms       Measured in the full-length rate runs
                                                         (280 beams: release 2.0 run, volume
                                                         part)
=============================  ===========  ===========  ==========================================

The read-out is measured at the RGMII pins from the last fan closed to the
end of the last datagram, with the default merge weights and no ping
running. At 256 beams both figures come from ``make test-tb-rates`` and
``make test-tb-rates-short`` (run record ``runs/tb_rates``). At 280 beams
the full figure comes from the volume part of the rate part of the
release runs on commits 64c3232, 0623731 and 30c648d (``runs/release_3``,
``runs/release_4``, ``runs/release_5``), 239 ms with the line 81.1 % busy and 0.121 of a
sweep, and the short one from ``make test-tb-rates-short-280`` on the RTL
of commit 8ad2077 (188 passed, 0 failed), with the line 79.4 % busy. The
full figure is close to the short one times 20,008 / 264 (237 ms). Both
are far below the 1.6 s of a sweep. The same run at 280 beams gave 1,124 engine cycles per
sample, the fan bin FIFO at most 245 entries against the room limit of 359,
and the lowest record FIFO level at 236.

Resources
~~~~~~~~~

Yosys 0.69 maps the whole design (``make synth``, ``synth_ecp5 -nowidelut``)
to the cells below, for run 46 on commit 1ed47ff (``runs/pnr_29``). A LUT4
equivalent counts every LUT4 once and every CCU2C carry cell twice.

=================  =======  ==========  ======
Cell               Used     Available   Share
=================  =======  ==========  ======
LUT4               22,615
CCU2C              7,270
LUT4 equivalents   37,155   83,640      44 %
TRELLIS_FF         47,722   83,640      57 %
TRELLIS_DPR16X4    144
DP16KD             162      208         78 %
MULT18X18D         131      156         84 %
EHXPLLL            3        4
=================  =======  ==========  ======

Run 41 on commit 7a56a2b (``runs/pnr_24``) mapped to 22,553 LUT4, 7,264
CCU2C (37,081 LUT4 equivalents) and 47,693 flip-flops. In the release 2.0
run on commit 64c3232 (``runs/release_3``) the design mapped to 22,043 LUT4, 7,112 CCU2C (36,267 LUT4 equivalents), 47,817
flip-flops and 157 DP16KD.

Release 1.0 (commit 8ad2077) mapped to 22,952 LUT4, 7,282 CCU2C (37,516
LUT4 equivalents) and 43,149 flip-flops. The second release's timing
changes hold more decisions and copies in registers, which adds 4,668
flip-flops, and the LUT4 count fell by 909. With the beam path's block RAM
reads registered in the RAMs (``runs/ooc_beam_01``), ``make synth`` maps
to 21,999 LUT4, 7,112 CCU2C (36,223 LUT4 equivalents), 47,298 flip-flops
and 155 DP16KD, 33 of them with the output register. The fabric registers
that the output registers replace account for most of the 519 flip-flops
fewer, and the narrower record FIFO for the two block RAMs fewer.

The block RAMs and multipliers are spent as follows.

=========================  ======  ====  ==========================================
Unit                       DP16KD  MULT  Contents
=========================  ======  ====  ==========================================
Link receiver              8       0     One frame FIFO per lane
Down-converter             14      12    Input blocks of the 64 staves
Half-band                  1       1     Output history
Ping tracker               2       0     Descriptor FIFO, 54 bits wide
Beam engines               80      112   Per engine two stave buffer copies, two
                                         delay banks and one weight RAM, and
                                         seven multipliers
Expander and stream        18      0     Record FIFO 11, vector and aperture RAMs
                                         6, initial block FIFO 1
Detector and fan writer    3       3     Bin sums and the fan FIFO
Volume merger              10      2     Weights, fan headers, pair buffer,
                                         accumulator, output FIFO
Snapshot                   2       0     Capture and output FIFOs
SDRAM controller           0       0
Table checker              11      1     Input FIFO, code counters, apertures
Host port                  8       0     Frame, reply and slot FIFOs, frame memory
Register file              1       0     Delay and weight copies
Transmit                   2       0
Total                      160     131
=========================  ======  ====  ==========================================

The merger's 10 blocks come from the unit synthesis of ``volume_merger``
(its part of ``make synth-fan2``) on commit 17c5006, which added the pair
buffer; the merger of commit 740e4f6 takes 5. The unit rows add up to 160,
and the whole design on commit bdc0db5 maps to 162. The two blocks between
them have not been traced to a unit. The record FIFO takes 13 blocks rather
than 15, because synthesis drops the reserved record bits that no logic
reads. The engines take 80 blocks where the first budget had 48 for buffers
and delays, because each buffer is kept twice in pair layout and each
engine has its own weight RAM. The whole design leaves 46 blocks and 25
multipliers.

The next table compares the estimates of the requirement with each unit
synthesized alone by its own target, on a clean clone of commit 0910aea,
whose RTL is that of release 2.0 (commit 64c3232). A LUT4 equivalent is
again every LUT4 plus twice every CCU2C. The units are synthesized
without their neighbours, so the sum does not equal the whole design,
where synthesis shares and removes logic across unit boundaries.

==============================  ========  ==========  =======================
Unit                            Estimate  LUT4 eq.    Target
==============================  ========  ==========  =======================
Link receivers (8 lanes)        2,800     4,380       ``make synth-link``
Down-converter and half-band    5,600     2,260       ``make synth-ddc``
Stave buffers, beam engines,    29,900    10,756      ``make synth-beam``
expander and table stream
Detect, decimate, sector merge  3,200     3,637       ``make synth-fan``,
                                                      ``make synth-fan2``
SDRAM controller                2,400     2,291       ``make synth-sdram``
Ethernet MAC, register bus      3,000     7,439       ``make synth-host``
Transmit, ping sequencer        3,000     1,761       ``make synth-tx``
Table checker                             3,351       ``make synth-fan2``
Snapshot                                  990         ``make synth-fan2``
Sum of the units                49,900    36,865
Whole design                              36,267      ``make synth``
==============================  ========  ==========  =======================

The down-converter row includes the ping tracker. The beam path is 4,512
LUT4 and 3,122 CCU2C with 24,061 flip-flops, about half of all flip-flops,
most of them in the engine pipelines. The detect row is the detector and
fan writer (1,264 LUT4 and 265 CCU2C) and the volume merger (1,389 LUT4
and 227 CCU2C). The SDRAM row is the controller, its pin registers and the
arbiter. The Ethernet row is the host port (3,852 LUT4 and 836 CCU2C) and
the register file (1,391 LUT4 and 262 CCU2C). The link receivers take more
than their estimate, because every lane keeps a 149-bit history and tests
every bit position for a frame end in every cycle. The host port also
holds a frame memory, six FIFOs and the session and replay state of the
command processor. Neither estimate has been changed.

Timing
~~~~~~

Each unit is first timed alone with ``nextpnr-ecp5 --out-of-context`` and
the static placer, each clock about a third above its device constraint
(160 MHz for link and core, 133 MHz for sdram, 166 MHz for the Ethernet
clocks and 68 MHz for tx), because the full device takes part of that
margin back. Every block RAM read in the core and sdram domains ends at a
register, and no combinational path crosses more than one unit boundary.

=============================  =========  ==========  ===========  ==================
Unit                           Clock      Target      Achieved     Target of make
=============================  =========  ==========  ===========  ==================
Link receiver                  link       160 MHz     182.2 MHz    ``make ooc-link``
Link receiver                  core       160 MHz     175.2 MHz    ``make ooc-link``
Down-converter                 core       160 MHz     191.4 MHz    ``make ooc-ddc``
Half-band                      core       160 MHz     195.7 MHz    ``make ooc-ddc``
Ping tracker                   core       160 MHz     195.8 MHz    ``make ooc-ddc``
Beam path                      core       160 MHz     141.9 MHz    ``make ooc-beam``
Beam path                      sdram      133 MHz     150.7 MHz    ``make ooc-beam``
Detector and fan writer        core       160 MHz     182.4 MHz    ``make ooc-fan``
Detector and fan writer        sdram      133 MHz     174.2 MHz    ``make ooc-fan``
Volume merger                  sdram      133 MHz     157.8 MHz    ``make ooc-fan2``
Volume merger                  eth_tx     166 MHz     188.9 MHz    ``make ooc-fan2``
Snapshot                       core       160 MHz     203.6 MHz    ``make ooc-fan2``
Snapshot                       sdram      133 MHz     167.2 MHz    ``make ooc-fan2``
Table checker                  core       160 MHz     227.4 MHz    ``make ooc-fan2``
Table checker                  sdram      133 MHz     163.2 MHz    ``make ooc-fan2``
SDRAM controller and arbiter   sdram      133 MHz     146.7 MHz    ``make ooc-sdram``
Host port                      core       160 MHz     179.8 MHz    ``make ooc-host``
Host port                      eth_rx     166 MHz     200.3 MHz    ``make ooc-host``
Host port                      eth_tx     166 MHz     180.2 MHz    ``make ooc-host``
Host port                      sdram      133 MHz     147.8 MHz    ``make ooc-host``
Register file                  core       160 MHz     192.5 MHz    ``make ooc-host``
Transmit domain                tx         68 MHz      158.6 MHz    ``make ooc-tx``
=============================  =========  ==========  ===========  ==================

These figures come from the units' own targets on a clean clone of commit
0910aea, whose RTL is that of release 2.0 (commit 64c3232), each run once
(the down-converter, half-band, ping tracker, snapshot and table checker
figures repeat those of release 1.0's RTL, commit 8ad2077, figure for
figure). The beam path, merger, snapshot and table checker rows come from
``make ooc-beam`` and ``make ooc-fan2`` on commit 1f44dd0, whose RTL is
that of bdc0db5, each run once, and the merger now holds its pair buffer.
The down-converter, half-band, beam path, table checker, host port and
register file rows come from ``make ooc-ddc``, ``ooc-beam``, ``ooc-fan2``
and ``ooc-host`` on the working tree of commit 715f280, whose RTL is that
of commit 1ed47ff, each run once. The beam path misses core there at
141.9 MHz on one net, the half-sample write register into a group copy's
enable (6.47 ns of routing, 0.57 ns of logic). On commit 1f44dd0 the same
target gave 159.7 MHz core and 157.2 MHz sdram, limited by an engine's
delay bank read into ``increment_s2``. The detector rows come from ``make ooc-fan`` on the working tree
that splits the detector's shift over two cycles, run once. Before the
split the same target gave 181.9 MHz core and 162.8 MHz sdram, and the
core's worst path was the shift from ``bin_sum`` into ``shifted`` (six LUT
levels, 1.49 ns of logic and 4.02 ns of routing). No sdram logic changed,
so the sdram figure moved with the placement alone. Before the mends of
commits 740e4f6 to bdc0db5, the beam path gave 142.5 MHz core and 147.0
MHz sdram on the working tree of the third round of ``runs/ooc_beam_01``,
which takes the expander's batch decision and vector
read decode, the loader's state decode and the engines' delay bank reads
off the worst paths. The second round, which registers the stave buffer
and init FIFO reads in the RAMs, gave 140.7 MHz core and 152.5 MHz sdram. On release
2.0's RTL it gave 136.3 MHz core and 141.7 MHz sdram, as on commit
dd5d0d6, and after the first round 151.6 MHz and 159.1 MHz. A placement
of the same netlist can move them by 20 to 25 MHz. The beam path lost the record FIFO's redundant
read-side hold term in that RTL. That term was the
start of the beam path's worst path on commit 314c613 (138.4 MHz, from the
hold through the FIFO's pop into the read address of its thirteen block
RAMs, 6.1 ns of routing), and the path no longer leads.

``make ooc-beam`` binds the engine multipliers and stave buffer copies to
the sites of the full device's multiplier plan before placement, as
``make pnr`` does, and its report fails unless the plan ran. Without the
plan, on commit 8ad2077, the worst path was an engine multiplier output
placed 49 columns from its register (124.0 MHz, 7.49 ns of routing). With
the plan, on release 2.0's RTL, the beam path reached 136.3 MHz. Its worst
paths were block RAM reads whose output was not registered inside the RAM
(``REGMODE_B`` ``NOREG``, 4.26 ns of clock-to-output delay in the 6.25 ns
period), each placed far from the fabric register after it: the
expander's ``vectors_even`` (3.08 ns of routing, 7.34 ns in all), the
record FIFO (6.79 ns) and an engine's weight RAM (6.29 ns).

These reads now take the DP16KD output register (``registered_ram``),
whose clock-to-output delay is 0.72 ns. The output register takes the
place of the fabric register that followed each read, so no read gains a
cycle and the beam schedule is unchanged. The expander's two aperture RAMs,
which read the same way, take it too. The record FIFO stores only the 95
bits of a record that the expander reads, in 11 block RAMs instead of 13.
With its output register in the RAMs, the record FIFO's read address
became the worst path (132.4 MHz): the pop, formed from the expander's
ready, passed through a multiplexer to address pins spread over 36
columns. The FIFO therefore addresses its RAMs from the read pointer
register alone and takes no pop in the cycle after one. It passes at most
one record in two cycles, and the expander takes one at most every third
cycle, so the record stream keeps its rate.

The beam path then reached 151.6 MHz core and 159.1 MHz sdram. Its worst
core paths were a stave buffer read of engine 8 into ``pair_low_s5``
(4.10 ns in the RAM and 2.50 ns of routing) and the init FIFO read into
its fabric output register (6.49 ns). Both now take the output register
too. Each stave buffer copy is a ``registered_ram`` whose output register
is ``pair_low_s5`` or ``pair_high_s5``, so the engine latency is
unchanged, and the multiplier plan binds the copies by their new cell
names. The init FIFO sets ``RAM_OUTPUT`` and takes two 18-bit columns,
because its write and read clocks differ. Its port passes one word in two
core cycles, which equals the guaranteed refill rate, and the bank loader
needs a word a cycle only for the 70 words of the header and aperture
table.

Over five placements of that netlist (seeds 1 to 5) the stave buffer reads
end by 3.65 ns and the init FIFO by 5.91 ns, but the core reaches only
123.7 to 141.7 MHz (140.7 MHz on seed 1, which ``make ooc-beam`` uses).
The netlist before this change gave 151.6, 148.5, 154.2 and 129.9 MHz on
seeds 1 to 4, so the change is lower on three seeds of four, but the
spread of one netlist over seeds is as large. The worst paths are control
logic, most of their delay in routing:

===================================================  =======  ==============================
Endpoint                                             Arrival  Start
===================================================  =======  ==============================
Expander ``batch_last`` (seed 5)                     8.09 ns  ``batch_bound``, nine LUTs
Expander ``even_address`` (seed 2)                   8.06 ns  ``vectors_even`` output, 45
                                                              columns away
Stream control ``words_left`` reset (seed 1)         7.11 ns  ``stream_state`` through
                                                              ``load_start``
Stream control ``assumed_pending`` (seed 2)          7.53 ns  slot state decode
Engine ``code0_s2`` and ``code1_s2``                 6.81 ns  delay bank block RAM
===================================================  =======  ==============================

The expander paths lead on four of the five seeds. The delay banks are the
last inferred block RAM reads of the engines.

The third round of ``runs/ooc_beam_01`` took each of these paths without
moving a cycle. The register half of the expander's decision qualifier is
held in one flip-flop formed from the next values of its registers, and
the count test for the batch's last record is formed a cycle ahead. A
lookup steers its buffer's write address and data whether it hits or not,
so the vector read reaches only the write enables. The loader reads the
load state from a flag of its own, and every delay bank reads through the
DP16KD output register. Bound checks in every beam and top-level
simulation hold each new register equal to the logic it replaces. On seeds
1 to 4 the core then reached 148.7, 139.7, 150.1 and 139.0 MHz (140.7,
124.1, 141.7 and 137.5 MHz before) and sdram 134.5 MHz or more. The old
endpoints end by 5.49 ns, and every seed is now limited by the stream
control's slot state decision (6.66 to 7.20 ns, from a load or boundary
flag through the staged slot flags), with the engines' delay decrement
into ``code_s3`` next (up to 6.67 ns).

The same round gives each local sum of an engine a first-stave flag fed
by a plain register a stage earlier. On seed 4 of the full device (run
34, ``runs/pnr_20``) the flag had been decoded beside the delay banks, 74
columns from the 20 loads of its adder (8.39 ns of routing).

The full device does not keep these margins. The worst paths there are
routing across the die, not logic depth, because the beam path spreads over
most of the die and the other units are placed in what it leaves. The
records in ``runs/`` give every full-device run, and ``make survey`` lists
every failing endpoint of a routed run, grouped by unit. In run 9
(``runs/pnr_06``) 843 of the 1,268 failing core endpoints ran through the
core reset, a single net of 8,018 loads, so each unit was given its own
copy of the last synchronizer stage, and later the core and SDRAM resets
moved onto global lines (see the clock and reset plan). In run
10 (``runs/pnr_07``) the copies left 565, in unit logic spread by placement: the
register file decode, the record FIFO pop of the beam path, an engine
operand split across two multiplier rows, the stream control and the ping
tracker's pairing. Each unit then registered the inputs that arrive from
far away, split the decisions behind them, and registered every operand in
front of a multiplier or block RAM whose site can be far away.

Range window
------------

The requirement asks for 5,000 bins of 3 cm at 150 m and five pings a
second. A bin is four baseband samples, 40 µs of two-way time, and so
``c × 20 µs`` of range. These figures agree only at 1,500 m/s.

=========  ========  ==================  ======================
``c``      Bin       Range of 5,000      Listening for 150 m
           length    bins
=========  ========  ==================  ======================
1,400 m/s  2.8 cm    140 m               214 ms
1,500 m/s  3.0 cm    150 m               200 ms
1,600 m/s  3.2 cm    160 m               188 ms
=========  ========  ==================  ======================

At five pings a second the ping period is 200 ms (20,000 samples), so 150 m
at 1,400 m/s cannot be reached. The last bins also see the next pulse.
Beam sample ``n`` depends on stave inputs up to ``16n + 208`` after its mark
(seven outputs of look-ahead and the 96 taps of the down-converter past its
centre), so bin ``k`` reaches input ``64k + 256`` and overlaps the
next pulse when ``64k + 256 ≥ 16 × PING_SAMPLES``. The first overlapping
bin is ``ceil(PING_SAMPLES / 4) − 4``, never more than ``BINS``, which is
bin 4,996 with the defaults.

The image keeps the external figures as its defaults (``PING_SAMPLES`` =
20,000 and ``BINS`` = 5,000) and records the first overlapping bin in every
fan header, so you can discard bins 4,996 to 4,999. You get a clean full
fan by lengthening the ping period to ``PING_SAMPLES ≥ 4 × BINS + 13``,
20,013 samples for 5,000 bins. For 150 m at 1,400 m/s you need 5,358 bins
and 21,445 samples (4.66 pings a second). ``model/sonar/fans.py`` holds the
arithmetic, and the fan writer computes the field the same way.

Delay quantum
-------------

The delay quantum ``q`` is ``T / 64`` = 156.25 ns, a 22.5 degree phase step
at the carrier. It was set against an exact-delay floating-point beamformer
on 819 point targets per pulse length, from 1 m to full range, across the
fan and at 1,400, 1,500 and 1,600 m/s. The bar of the requirement (peak loss
under 0.5 dB, peak within one beam and one bin) holds for pulses of 8
carrier cycles (20 µs) and longer.

=========  =====  ==========  =========  ===============
Pulse      Beams  Worst loss  Mean loss  Largest offset
=========  =====  ==========  =========  ===============
8 cycles   256    0.377 dB    0.269 dB   1 beam, 0 bins
8 cycles   280    0.435 dB    0.269 dB   1 beam, 0 bins
7 cycles   256    0.547 dB    0.358 dB   1 beam, 0 bins
=========  =====  ==========  =========  ===============

Most of the loss comes from the linear interpolation, not from ``q``.
The `delay quantum document <delay_quantum.rst>`__ gives the whole study and
what it did not cover.

Shortest pulse
~~~~~~~~~~~~~~

``PULSE_CYCLES`` accepts 8 to 400 carrier cycles and refuses a shorter
pulse with ``BAD_VALUE``, so every pulse that the image can fire meets the
bar. The limit follows from the bin and the baseband.

A 3 cm bin holds 40 µs of two-way time (four baseband samples), so the bins
resolve any pulse of up to 40 µs (16 cycles), and a shorter pulse gives no
finer range in the fan. The baseband is 100 kS/s complex and passes 50 kHz
on either side of the carrier. The main lobe of a pulse of length ``T``
reaches ``1/T`` from the carrier, and it fits the baseband only when ``T``
is at least 20 µs, which is 8 cycles at 400 kHz. A shorter pulse leaves the
down-converter with energy up to its 50 kHz cutoff, where a linear
interpolation halfway between samples 5 µs apart keeps only 0.71 of the
amplitude, and the worst loss rises above the bar (0.547 dB at 7 cycles).
The 8-cycle pulse covers half a bin (1.5 cm at 1,500 m/s), so the limit
costs no range resolution.

The study ran eight pulse lengths from 1 to 16 cycles on 256 beams, and 7
and 8 cycles on 280 beams. On 256 beams the worst loss fell from 0.377 dB
at 8 cycles to 0.319 dB at 12 and 0.263 dB at 16 as the spectrum narrows.
Pulses longer than 16 cycles were not run.

Protocol models
---------------

The command protocol and the slot pipeline are model-checked in Murphi with
``make model``, outside CI. The `protocol models <protocol_models.rst>`__
document gives their sizes, what they leave out, the runs and the
counterexamples. The protocol model showed that the ``OPEN`` reply must echo
the nonce and that only the next sequence number may be executed. The
pipeline model showed that a ``SLOT_COMMIT`` must wait until every earlier
``SLOT_WRITE`` has landed, and that the host port may decide on a command
from the slot states of the previous cycle without a second check, because
only the host port itself can make an idle slot busy. Writing the models
settled three rules of the interface. One check runs at a time, selecting the
active slot cancels a pending selection unless another slot is loading, and
selecting a slot that is already pending or loading changes nothing.

The beam path follows all three rules (design review R25), and the host
port sends a commit only after the slot writer has counted every burst as
written (R32).

The host port answers ``SLOT_SELECT`` with the decision of the beam path
(R31). It passes every select with a valid slot number to the beam path,
which decides it on its own slot states and returns ``slot_select_done``
with ``slot_select_refused`` four core cycles later. The select passes two
registers, its decision is formed from registers in the next cycle and
applied in the one after. A ping boundary or an abandoned load in the
forming cycle adds one cycle, and one in the applying cycle adds two. The
reply is ``SLOT_BUSY`` when the select was refused and
``OK`` otherwise, so a load start or a ping boundary that comes between the
check of the command and the decision changes the reply with the outcome.
Run with the reply taken from the slot states seen by the command processor,
the pipeline model finds a select of a loading slot answered ``OK`` that the
beam path refuses, because the slot became active and the load of the
pending slot started before the decision.

The command processor waits for the decision with no time-out, since a
reply on a time-out could state something that was not done. It cannot
hang, because the decision always follows within eight cycles and both
units share the core reset. A core reset while it waits clears the select
in both, and the command gets no reply, like any command that a core reset
cuts.

Tests
-----

``make ci`` runs the targets below that are marked CI side by side, except
where two of them share a build folder, while ``synth-pack`` synthesizes the
whole design and packs it beside them. The top-level targets link to one
Verilator build of the testbench, which the first of them makes under a
lock, and a target with several cases or parts runs them side by side.
Placement, routing and the bitstream are left to ``make pack`` in the
release. Every target reports one line per check and ends with
``N passed, M failed``. A check that cannot run counts as failed.

============================  =====  ======================================================
Target                        Runs   What it covers
============================  =====  ======================================================
``lint-<unit>``               CI     Verilator lint of each unit (link, ddc, beam, fan,
                                     fan2, sdram, host, tx)
``test-link``                 CI     Training, alignment on a mark, a lane one frame late,
                                     CRC errors, retraining, link and core resets in
                                     mid-traffic, and each lane's eye report against the
                                     widest clean run of its own tap verdicts
``test-common``               CI     ``pulse_sync`` and ``async_fifo`` with resets on
                                     either side, three settings of ``FAST_FLAGS`` and
                                     ``OUTPUT_REG``
``test-ddc``                  CI     Down-converter and half-band against the model, ping
                                     pairing, orphans and resets, the lead outputs' zero
                                     half-samples and a reset in mid-stream with the stave
                                     buffers modelled
``test-beam``                 CI     Beam path against the model at 256 and 280 beams,
                                     table switch, underflow, link loss in mid-ping and
                                     before the first sweep of two pings in a row, slot
                                     states, block RAM collisions
``test-fan``                  CI     Detector and fan writer against the model, sdram
                                     reset in mid-ping
``test-fan2``                 CI     Table checker against the loader model, volume merger
                                     and snapshot against the model
``test-sdram``                CI     Controller and arbiter with seven random clients on
                                     three seeds, guaranteed shares, reset of the domain
                                     alone
``test-host``                 CI     Host port and register file with sessions, replay,
                                     resets, the commit wait and select races against
                                     the beam path's slot state machine, ``LANE_EYE``
                                     and the identity words of the testbench build
``test-tx``                   CI     Sequencer, transmitter, duty limiter and watchdog
``test-clock-reset``          CI     Each ``CONTROL`` bit resets its own domains only, and
                                     the core bit holds its reset for 16 cycles
``test-tables``               CI     Tables, loader and the exact beamformer
``test-model``                CI     Model smoke tests
``test-modeltest``            CI     Model unit tests written from the documents
``test-pins``                 CI     Pin plan, placement and I/O registers
``test-tb``                   CI     Top level through its pins, described below
``test-tb-speeds``            CI     Top level at ``near_1400`` and ``near_1600`` with the
                                     worst near-field tables, 65 checks each, and at 280
                                     beams at each sound speed (``near_1400_280``,
                                     ``near_1500_280``, ``near_1600_280``)
``test-tb-resets``,           CI     Each domain reset alone in mid-traffic, every reset
``test-tb-resets-tx``                plan in two parts that run side by side, and an
                                     sdram reset in the last ping of a sweep
                                     (``resets_sweep_end_1500``) and two in the tail
                                     of a fan (``resets_fan_tail_1500``), core resets
                                     in the fan writer (``resets_core_bins_1500``) and
                                     after noisy staves (``resets_core_stale_1500``,
                                     256 and 280 beams)
``test-tb-link``              CI     Link dropped during a pulse and during reception, after
                                     three power-ups with different lane skews and clock
                                     phases, range zero compared across all of them, and
                                     beside it the lane eyes and identity words read
                                     through the pins (``link_eye``)
``test-tb-duty``              CI     Longest pulse at the shortest ping period, registers at
                                     their extremes, tx reset and PLL C lock loss
``test-tb-drift``             CI     Short case with the oscillators at the ends of their
                                     tolerances, in both directions
``test-tb-host``              CI     ARP, ICMP echo, a bad FCS, frames for other addresses,
                                     a session restart and delayed duplicates, through the
                                     pins
``test-faults``               CI     Every planted fault caught by its check
``synth-pack``                CI     Whole design synthesized with the checks of
                                     ``synth`` and packed by nextpnr alone, every cell
                                     type against the device
``pack``                             Bitstream packed from the committed seed's judged
                                     ``pnr`` run, only when that run passed
``synth``                            Whole design synthesized, cell counts against the
                                     device
``pnr``, ``pnr-seeds``               Place and route at full size, every clock judged, one
                                     seed or four
``crossings``                        Routed crossing delays against their bounds
``ooc-<unit>``                       Out-of-context timing of one unit
``test-tb-full``                     One full-length ping (20,000 samples, 256 beams)
                                     through the pins
``test-tb-rates``                    Two back-to-back full-length pings and, in a second
                                     simulation beside them, a volume of eight full-size
                                     fans preloaded from the model; the cycle, FIFO,
                                     SDRAM and Ethernet rates against the budgets above
                                     (part of ``release``). The host script writes
                                     ``PING_SAMPLES`` as 256 during configuration and
                                     its value with ``RUN``, so the first ping fires
                                     at the next boundary of the short grid (since
                                     commit 0d05111). In a full-length build ``RUN``
                                     waits until 32 ms, after the duty limiter's
                                     cool-down (since commit ee8e807)
``test-tb-rates-short``       CI     The same monitors and parts on 256-sample pings,
                                     under ten minutes
``test-tb-rates-short-280``   CI     The same at 280 beams (``rates_short_1400_280``), in
                                     a build folder of its own
``test-tb-280``               CI     A sweep of 280-beam fans merged with overlapping
                                     weights, every volume datagram against the model
                                     (``sweep_1400_280``), sdram and core resets with
                                     280-beam tables (``resets_1400_280``), and the fan
                                     writer's bin FIFO filled to its room limit
                                     (``fan_stall_1400_280``), and the merger's reads
                                     of a 256-beam sweep counted at the SDRAM pins
                                     (``merge_reads_1500``), side by side
``test-tb-sweep``                    An abandoned and a merged sweep, a snapshot and SDRAM
                                     contention (``sweep_1400``), and the fan width swaps
                                     (``widths_1500``) beside it (part of ``release``)
``test-tb-commands``          CI     Every command and register through the pins against
                                     the model's command executor, then, from a power-up
                                     of its own, a host restarted across a core reset,
                                     fourteen core resets in a row and a loss of lock of
                                     PLL A, with every ``OPEN`` judged for a new session
                                     and a delayed copy of a write for ``BAD_SESSION``
``test-bus-sync``             CI     ``bus_sync`` reset on each side at every phase of its
                                     handshake
``netlist-ddc``,              CI     Multiplier operands and kept copies in the synthesized
``netlist-link``                     down-converter and link receiver
``test-survey``               CI     The timing survey on a small routed probe and five bad
                                     inputs
``survey``                           Every failing endpoint of a routed run, by unit
``probe-resets``                     Five unit probes of state that a reset leaves
                                     behind: the stave buffers at every phase start, and
                                     the four open rows of the design review that they
                                     show (R80 to R83)
``coverage-tb``                      RTL line coverage of the top-level testbench over the
                                     CI cases and the command case, at least 90 %
``xcheck-tb``                        Four-state run in Icarus: power-up, a 256-sample ping
                                     from ``RUN`` to its fan on a preloaded table, then
                                     each domain reset alone through ``CONTROL``, every
                                     control output known from the first release of its
                                     domain. Its build starts the duty limiter cooled and
                                     trains each tap on 4 frames
``model``                            Murphi models of the protocol and the slot pipeline
``qstudy-tables``                    Delay quantum study against the exact-delay
                                     beamformer
``release``                          The full-size runs above from a clean checkout
============================  =====  ======================================================

``make test-tb`` runs the real ``sonar_top`` through its pins against the
board, PHY, SDRAM and projector models, with the clocks drifting against
each other. Two pings of 256 samples at 1,500 m/s must give beams, fans and
projector edges equal to the model, from a table preloaded into SDRAM and
from a table uploaded over UDP. The run also sends a burst of CRC errors on
one lane and resets both Ethernet domains in mid-traffic, with a command in
their first cycle after the reset. The last run gave 200 passed, 0 failed.
To keep it short, the run starts the duty limiter cooled and trains with 4
frames per tap (``COOLED_AT_CONFIGURATION`` and
``TRAINING_FRAMES_PER_TAP`` of ``sonar_top``). ``make test-tb-full`` keeps
the production values of both.

The scenario targets run the same testbench through ``tests/tb/run_scenario.py``
with pings of 256 samples, one point target repeated in every ping and
faults timed by the models themselves. Each passes when every check below
holds, besides the checks of the testbench itself.

``test-tb-link`` (case ``link_1500``, ten ping periods)
   The board drops every lane for 50 µs from 10 µs into the pulse of the
   fourth ping, and for 1.2 ms from 1.5 ms into the reception of the sixth,
   so that the link is down at the announcement of the seventh. The
   projector outputs must stop within the bound of the link watchdog in the
   `interface specification <interface.rst>`__, no mark or projector edge
   may follow until 1,024 frames after the link returns, at least one ping
   period must pass without a ping, pinging must resume on the ping grid
   with no host command and consecutive ping numbers, and
   ``COUNT_LINK_LOST`` must read 2. Every ping that no drop
   touches (a drop touches the ping before it through the 208 stave samples
   of look-ahead) must give beams bit-equal to the model at its place on
   the ping grid, with the peak of the target within one baseband sample
   and one beam of the first ping.
``test-tb-link``, case ``link_eye``
   Runs beside the link case with no ping. The board keeps the lane skews
   of ``link_a`` and delays lanes 0 to 7 by a further 0, 400, 0, 1,500,
   2,300, 0, 800 and 0 ps. The host reads ``IMAGE_RELEASE``,
   ``IMAGE_COMMIT`` and ``IMAGE_SEED`` once, and they must equal the words
   that the identity block RAM of the testbench build holds at
   configuration. It reads ``LANE_EYE`` of every lane five times: once
   every lane has locked, 300 µs into a 600 µs drop of the link, after the
   lanes lock again, at once after a link reset by ``CONTROL`` bit 8, and
   after the next lock. The link returns from the drop with the forwarded
   clock 0.6 ns after the data in place of 1.3 ns and the lanes delayed by
   1,900, 0, 0, 2,700, 250, 0, 1,300 and 0 ps, so every lane trains to
   another tap.

   The testbench logs every tap of the eight input delay cells, and each
   completed sweep is found from that log. Every read must give the number
   of sweeps completed since the last link reset (modulo 256), bit 16 set
   after a lock and clear in the drop and after the link reset, and while
   the lane is locked the tap at which its cell stands. Tap and width must
   lie within 1 and 2 taps of the values predicted from the skew, and read
   0 for a sweep made wholly in the drop or when no sweep has ended since
   the link reset. The prediction counts a tap clean when the data edge,
   delayed by the lane's skew modulo the bit period and by the tap at 25
   ps, keeps the 150 ps setup and hold of the cell model from every clock
   edge. Taps that a sweep visits while the board sends no data are not
   clean, and a tap whose visit meets the end of a drop may go either way.
   Across the drop every lane's count must advance and its tap move.
``test-tb-link-power``
   The same after two more power-ups, lane skews ``21012100`` and
   ``00000022`` bits with the forwarded clock 3.4 ns and 0.6 ns after the
   data (``test-tb-link`` uses ``01210212`` and 1.3 ns). The peak sample of
   the target in every intact ping of the three runs must lie within one
   baseband sample.
``test-tb-duty`` (case ``duty_1500``)
   Pulses of 400 carrier cycles every 256 samples, every register written
   with ``0xFFFFFFFF`` and with the end of its range, a tx reset by
   ``CONTROL`` bit 12 and a 20 µs stop of the TCXO. The first pulse must
   match the model, every later ping must fire without driving an output,
   ``COUNT_DUTY`` must count them, and the level replayed from the pins
   must never hold an output high at ``HMAX``.
``test-tb-drift``
   The short case ``tb_1500`` with the board oscillator at -50 ppm and the
   TCXO at +50 ppm and the PHY at +100 ppm, and then with every sign
   turned. Beams, fans and projector edges must equal the model, and
   ``COUNT_UNDERFLOW``, ``COUNT_DROPPED``, ``COUNT_RX_BAD``,
   ``COUNT_REALIGN`` and ``COUNT_LINK_LOST`` must read zero.
``test-tb-host`` (case ``host_1500``)
   An ARP request and an ICMP echo request must be answered. A command
   with a bad FCS must count once in ``COUNT_RX_BAD`` and not run. A
   command for another station address or another IP address must get no
   reply and no count. A repeat of the last command must get its stored
   reply without running again, a delayed duplicate of an older command no
   reply, and a command of the old session after a new ``OPEN`` must get
   ``BAD_SESSION``. A retransmitted ``OPEN`` must echo the nonce and keep
   the session and its sequence number (design review R19 and R20).

=======================  ===============  ============  =====================
Target                   Simulated time   Wall time     Last result
=======================  ===============  ============  =====================
``test-tb-link``         30 ms, 2 ms      15 min 34 s   325 passed, 0 failed
``test-tb-link-power``   2 × 30 ms        28 min 3 s    164 passed, 0 failed
``test-tb-duty``         23 ms            11 min 1 s    101 passed, 2 failed
``test-tb-drift``        2 × 12 ms        12 min 18 s   272 passed, 2 failed
``test-tb-host``         12 ms            5 min 28 s    97 passed, 1 failed
=======================  ===============  ============  =====================

Every scenario check passed. The failures are checks of the domain reset
monitor of the testbench, ``reset_eth_rx_frame_on_the_wire`` in every
target but the first two and ``reset_tx_outputs_low_at_once`` in
``test-tb-duty``. The monitor asks for a receive clock stop and for a pulse
cut by the tx reset, while these scripts reset the Ethernet domains by
``CONTROL`` bit 11 and reset the tx domain between pulses. The wall times
were taken while other simulations and place and route shared the machine.

Known issues
------------

======================================  ==============================================
Issue                                   Reason
======================================  ==============================================
Beam path below its figure out of       141.9 MHz core against 160 on the RTL
context                                 of commit 1ed47ff, one run, on the
                                        half-sample write into a group copy
                                        (159.7 MHz on commit 1f44dd0)
Seeds route only with the multiplier    Without ``constraints/dsp_plan.py`` router2
plan                                    stops converging on most seeds
Hold covers only the cells that carry   Pins, unregistered multipliers, ALU54B and the
hold data                               PLLs have none, and I/O registers use zero
                                        (timing sign-off document)
Four-state run with a ping not passed   The unknown fan data came from filter taps
to its end                              read before the first write, now cleared in
                                        simulation as at configuration. The run with
                                        the fix has not ended (README known issues)
Link receiver and host port use more    4,380 and 7,439 LUT4 equivalents against
LUTs than estimated                     2,800 and 3,000 (commit 64c3232's RTL)
Ping before an overtaken ping can be    Design review R67, open. A lane other than
closed valid with bins from after a     lane 0 that loses lock stops the stream
lane realignment                        without a link loss, so nothing flags the
                                        running ping, whose last bins are formed
                                        from samples after the gap
Sweep cut by a transmit reset in sweep  Design review R70, open. Sweep numbers start
0 is not counted                        again at 0, so the merger takes the new sweep
                                        0 for the cut one. ``COUNT_ABANDONED`` misses
                                        it, and the first ping field of the new
                                        sweep's volume is wrong if ``SECTOR_ORDER``
                                        changed
Delayed command can run again after     Design review R72, open. The first session
the FPGA is configured again            after every configuration is 1, so a delayed
                                        command of an earlier session 1 can run in it
Datagram cut one word short by an       Design review R80, open. It leaves with its
sdram reset is sent                     last word zero
Table check cut by a core reset         Design review R81, open. Its report answers
answers the next commit of its slot     the next ``SLOT_COMMIT`` of the same slot
Merge weight lost to an sdram reset     Design review R82, open. Volumes use the old
                                        weight while ``MERGE_WEIGHT`` reads the new
Sequencer sees the old ``RUN`` just     Design review R83, open. For 2 to 3 tx cycles
after a core reset                      after the release a ping can fire with
                                        ``RUN`` clear
Stale fan header after a tx reset or    Design review R84, open. Found by reading,
a configuration                         not simulated
======================================  ==============================================
