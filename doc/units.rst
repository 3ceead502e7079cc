Unit boundaries
===============

The image is split into units that meet only at the streams and ports in
this document. Each stream is valid/ready unless it says otherwise. A
stream without ready cannot be stalled, and its consumer must take a beat
in every cycle in which valid is asserted. Shared types and constants are
in ``rtl/common/sonar_pkg.sv``. Generated constants (filter taps, phasor
table) are in ``rtl/generated/``, written by the model.

Signal path in numbers
----------------------

==============================  ===========================================
Quantity                        Value
==============================  ===========================================
Stave input                     16-bit, 1.6 MS/s, index ``t`` from the ping
                                mark (``t = 0`` is the marked sample)
Mixing                          ``I[t] = x[t]·c[t]``, ``Q[t] = -x[t]·s[t]``
                                with ``c = 1,0,-1,0`` and ``s = 0,1,0,-1``
                                for ``t mod 4 = 0,1,2,3``
Down-converter output ``j``     ``sat16((Σ_k h[k]·m[16j + 96 - k] + 2^(S-1))
                                >> S)``, 193 taps ``h``, ``S = DDC_SHIFT``
Half-band midpoint ``j``        between outputs ``j`` and ``j+1``:
                                ``sat16((Σ_i g[i]·(y[j-i] + y[j+1+i]) +
                                2^(H-1)) >> H)``, ``i = 0..3``
Half-sample index ``m``         ``y[j]`` at ``m = 2j``, midpoint ``j`` at
                                ``m = 2j+1``
Delay ``d``                     code minus 256, in quanta of 156.25 ns
Read position                   ``m0 = 2n + (d >> 5)`` (arithmetic shift),
                                ``f = d & 31``
Interpolation                   ``u = (32·x[m0] + f·(x[m0+1] - x[m0]) + 16)
                                >> 5`` on I and Q
Phasor                          ``p = d & 15``, ``(C[p], S[p]) =
                                round(65536·(cos, sin)(2πp/16))``
Rotation                        ``r = ((u·(C + jS)) + 2^15) >> 16`` on each
                                part, 18-bit
Weighted term                   ``t = (r·W + 2^15) >> 16``, ``W`` 16-bit
                                unsigned, 18-bit result
Beam                            ``Σ`` of the 64 terms, 24-bit I and Q
==============================  ===========================================

``>>`` is an arithmetic shift of a two's complement value (floor). All
sums are exact in the widths given, so the order of additions never
changes a result. The coefficients ``h``, ``g``, ``S``, ``H`` and the
phasor table are in ``rtl/generated/filter_coeffs.svh`` and in the model.
That file holds one package:

.. code-block:: systemverilog

   package filter_coeffs_pkg;
     localparam int DDC_TAPS = 193;
     localparam int DDC_SHIFT = ...;
     localparam int HB_SHIFT = ...;
     localparam logic [193*18-1:0] DDC_COEF_BITS = {...};   // tap 0 in the top bits
     function automatic logic signed [17:0] ddc_coef(input int k);
     localparam logic [4*18-1:0] HB_COEF_BITS = {...};      // g[0] nearest the midpoint
     function automatic logic signed [17:0] hb_coef(input int k);
     localparam logic [16*18-1:0] PHASOR_COS_BITS = {...};
     function automatic logic signed [17:0] phasor_cos(input int k);
     localparam logic [16*18-1:0] PHASOR_SIN_BITS = {...};
     function automatic logic signed [17:0] phasor_sin(input int k);
   endpackage

Each table is a flat vector read through its function, because Icarus
Verilog takes no array parameter. Call the functions with constant
arguments only: with a variable argument synthesis builds a multiplier
and a shifter for the offset.

Beam sample ``n`` of a ping is formed at the time of down-converter output
``n`` of that ping. A delay spans at most ±256 quanta (four baseband
samples), so beam sample ``n`` reads half-samples ``2n - 8`` to ``2n + 8``.
The half-band emits the pair of output ``j`` after output ``j + 4`` has
arrived, so the sweep for beam sample ``n`` runs once ``half_ready_sample``
has reached ``n + 4``, which is after down-converter output ``n + 8``.
Samples before the mark belong to the previous ping and are used as they
are.

The filter history of the down-converter is zero before every phase set
(the first mark after the lanes align, or a mark off the decimation phase).
Outputs −6 to −1 of a fresh phase are emitted as zeros, and output 0 is the
first output that the model computes. The model pads the inputs before
``t = 0`` with zeros in the same way. The half-band writes both
half-samples of outputs −6 to −1 as zero, midpoints included, because the
model reads zero for every half-sample before the stream.

Domains
-------

========  =========  ==================================================
Domain    Clock      Reset (active high, asynchronous assert)
========  =========  ==================================================
link      120 MHz    ``link_reset``
core      120 MHz    ``core_reset``
sdram     100 MHz    ``sdram_reset``
eth_rx    125 MHz    ``eth_rx_reset``
eth_tx    125 MHz    ``eth_tx_reset``
tx        51.2 MHz   ``tx_reset``
========  =========  ==================================================

Units and their files
---------------------

=======================  ===========  =====================================
Unit                     Directory    Top module
=======================  ===========  =====================================
Common cells             rtl/common   ``async_fifo``, ``sync_bits``,
                                      ``reset_sync``, ``pulse_sync``,
                                      ``bus_sync``, ``skid_buffer``,
                                      ``sdram_reader``, ``payload_fifo``
Clocks and resets        rtl/top      ``clock_reset``
Top level                rtl/top      ``sonar_top``
Link receiver            rtl/link     ``link_receiver``
Down-converter           rtl/ddc      ``downconverter``, ``halfband``
Ping tracker             rtl/ddc      ``ping_tracker``
Beam path                rtl/beam     ``beam_path``
Detector and fan writer  rtl/fan      ``detector``, ``fan_writer``
Volume merger            rtl/fan      ``volume_merger``
Snapshot                 rtl/fan      ``snapshot``
SDRAM                    rtl/sdram    ``sdram_controller``,
                                      ``sdram_arbiter``
Table checker            rtl/sdram    ``table_checker``
Host port                rtl/host     ``host_port``
Register file            rtl/host     ``register_file``
Transmit domain          rtl/tx       ``tx_domain``, which holds
                                      ``ping_sequencer``, ``transmitter``,
                                      ``duty_limiter`` and
                                      ``link_watchdog``
=======================  ===========  =====================================

The ports of each top module are listed under `Unit ports`_. The SDRAM
controller and arbiter are described in ``sdram.rst`` and the host port in
``ethernet.rst``.

Common cells
~~~~~~~~~~~~

Every clock crossing uses one of the cells in ``rtl/common``. Three of them
have rules that a user must know.

``async_fifo`` has four build parameters, ``FAST_FLAGS``, ``OUTPUT_REG``,
``INPUT_REG`` and ``RAM_OUTPUT``, all off by default. With both off the FIFO behaves cycle
for cycle as it always has. ``FAST_FLAGS`` registers the full and empty
flags and the decoded far pointers, so the flags see the far side one cycle
later. ``OUTPUT_REG`` places a register after the block RAM read and counts
in ``rd_level`` only the words that the port shows. In both cases
``wr_ready`` and ``rd_valid`` still follow the levels exactly. The lane
frame FIFOs of the link receiver and every FIFO of the host port set both
parameters. ``INPUT_REG`` writes the block RAM from registers one cycle
after the push and shows the read side the write pointer one cycle later
too, so a word reaches the reader one write cycle later. The snapshot's
capture FIFO sets it, because the logic that forms its words can be placed
far from the block RAM. ``RAM_OUTPUT`` needs ``OUTPUT_REG`` and moves that
register into the block RAMs (``registered_ram``). Their read address then
comes from the read pointer register alone, so the RAMs show a new head one
cycle after each pop, and the port passes at most one word in two read
cycles. The beam path's two FIFOs set it. The expander takes a record at
most every third cycle, and the bank loader needs one initial block word a
cycle only for the 70 words of the header and aperture table.

``registered_ram`` is a block RAM with one write port, one read port and
the DP16KD output register (``REGMODE`` ``OUTREG``), so a read address
shows its word on ``read_data`` two read clocks later. ``read_enable``
loads the word and ``output_enable`` the output register. Synthesis
instantiates the DP16KD cells directly, because Yosys maps every inferred
block RAM without the output register. The clock-to-output delay of the
RAM then falls from 4.26 ns to 0.72 ns on speed grade 8. Memories of up to
512 words wider than 18 bits use the 36-bit mode, in which the output
register of port A runs on the write clock, so both clocks must be the same
net. A RAM built with ``ONE_CLOCK`` clear takes 18-bit columns instead, as
``async_fifo`` builds it for ``RAM_OUTPUT``. A read of a word in the cycle
it is written returns the old word in simulation and is undefined in the
device, so the users keep reads and writes of one word apart, as they did
with the inferred RAMs. The beam expander's vector and aperture RAMs, both FIFOs of the beam
path and every engine's weight RAM and stave buffer copies use it.

``sdram_reader`` forms the requests of a client that only reads. A run
starts with its first word address and word count and is requested in
chunks of at most 256 words that never cross a page, while ``allow`` is
high. Its first request leaves two cycles after ``start``, and every
request stays open for at least a cycle. ``single`` opens one request of a
given length at once, and ``issued`` is high when the run has been
requested whole and no request is open. The volume merger and the table
checker use it, and the snapshot's read-out uses its single request.

``payload_fifo`` is the output FIFO of the volume merger and the snapshot.
Bits 33:32 of an entry give its kind (0 a word, 1 the last word, 2 a
descriptor with the length in bits 15:0). A datagram starts only at a
descriptor, after the ``pace`` gap when ``PACED`` is set, and
``push_level`` is two registers behind the pointer crossing. ``push_ready``
is low while the FIFO is held by an eth_tx reset. A hold between a
datagram's descriptor and its last entry drops the rest of that datagram
and raises ``push_cut`` until the next descriptor, so the unit forms the
datagram again. A hold after the last entry leaves the datagram whole in
the FIFO, where the reset erases it.

``pulse_sync`` holds each side while the other side is in reset, so a reset
on one side can never create a pulse. A source pulse sent while the
destination is in reset, or within three source cycles after that reset
ends, is dropped. A pulse in the first cycle after the source's own reset
is delivered.

Streams between units
---------------------

Stave stream (link receiver to down-converter, core)
   ``stave_valid``, ``stave_index[5:0]``, ``stave_sample[15:0]``,
   ``stave_mark``, ``stave_ping[3:0]``, ``stave_error``. No ready. One
   frame is 64 beats on consecutive cycles, staves 0 to 63 in order, and
   frames start at least 74 cycles apart. ``stave_mark``, ``stave_ping``
   and ``stave_error`` are valid on every beat of the frame.
   ``stave_error`` is set when the frame of any lane had a bad sync word or
   CRC, and that lane's eight samples are zero. ``lanes_aligned`` is high
   while frames flow.

Lane frame words (link lane to lane aligner, crossing link to core)
   Each lane writes every frame of a locked lane as four 36-bit words into
   its own 512-word FIFO, or drops the frame whole when fewer than eight
   words are free. Words 0 to 3 are written 0, 16, 32 and 48 link cycles
   after the frame end. Bits 31:0 of word ``k`` hold staves ``8L + 2k`` (bits
   31:16) and ``8L + 2k + 1``. The tags in bits 35:32 are
   {first, crc_good, mark, status} in word 0, the ping echo in word 1 and
   zero in words 2 and 3. A bad frame is written with zero samples, mark 0
   and echo 0.

Baseband stream (down-converter to half-band and snapshot, core)
   ``bb_valid``, ``bb_stave[5:0]``, ``bb_i[15:0]``, ``bb_q[15:0]``,
   ``bb_sample[15:0]`` (free-running output count, wraps), ``bb_lead``
   (set on the six outputs before output 0 of a phase, which carry zero).
   No ready. One beat every 17 cycles, staves in order, so the 64 beats of
   one output span 1,088 cycles.

Ping mark (down-converter to ping tracker, core)
   ``mark_valid`` is a one-cycle pulse when the filter period of a marked
   frame starts. ``mark_ping[3:0]`` is the echoed ping number,
   ``mark_sample[15:0]`` the ``bb_sample`` that output 0 of the ping will
   carry, and ``mark_rephase`` is set when the mark was off the decimation
   phase and the phase was set again. ``overrun`` flags a queue of more
   than two filter blocks and is used only by the testbench.

Ping descriptors (sequencer to ping tracker)
   ``desc_write_valid``, ``desc_write_data`` (``ping_desc_t``),
   ``desc_write_ready``, into a 16-entry asynchronous FIFO inside the
   tracker, written on ``tx_clk`` with ``tx_reset``. The sequencer already
   brings its descriptors into the core domain through its own FIFO, so the
   top level connects ``tx_clk`` and ``tx_reset`` of the tracker to the core
   clock and reset.

   The tracker pairs a mark with the descriptor whose ``ping_number[3:0]``
   equals the echo. A descriptor 1 to 8 numbers behind the waiting mark
   (mod 16), or one that has waited 65,535 cycles with no mark, is dropped
   as an orphan (``orphan_ping_pulse``). A mark is given up as an orphan
   (``orphan_mark_pulse``) when the head descriptor is 9 to 15 numbers
   behind it, when another mark arrives, or when no descriptor has paired
   with it within 4,096 cycles.

Ping start (ping tracker to beam path, core)
   ``ping_valid``, ``ping_desc`` (``ping_desc_t``), ``ping_sample[15:0]``
   (the ``bb_sample`` of output 0 of the ping), ``ping_error``. One pulse
   per mark, before the first baseband beat of that ping. ``ping_error``
   is set for a mark off the decimation phase and for an orphan mark. An
   orphan mark carries a ``ping_desc`` that is zero except
   ``ping_number[3:0]``, which is the echo. ``ping_valid`` comes four
   cycles after the ``mark_valid`` that it answers when the descriptor
   already waits at the head of the FIFO. ``link_error_pulse`` is one
   pulse per frame with ``stave_error``. ``link_lost`` is the watchdog
   state, synchronized into the core.

Half-sample stream (half-band to beam path, core)
   ``half_valid``, ``half_stave[5:0]``, ``half_index[15:0]``, ``half_i[15:0]``,
   ``half_q[15:0]``. No ready. Two beats per stave per output, ``y[j]`` at
   ``half_index = 2j`` and its midpoint at ``2j + 1`` (mod 2^16), where ``j``
   is the ``bb_sample`` of the output. The half-band counts outputs with
   consecutive ``bb_sample`` values and starts emitting at the eighth of
   them after reset. A gap in ``bb_sample`` starts the count again. Both
   half-samples of an output with ``bb_lead`` are zero. They are emitted
   even before the count reaches eight, from output 0 after reset on (once
   output 4 has arrived), without a ``half_ready_valid``.
   ``half_ready_valid`` with ``half_ready_sample[15:0]`` comes one cycle
   after the midpoint beat of stave 63 and gives the output ``j`` whose
   midpoint has just been written.

Beam stream (beam path to detector, core)
   ``beam_valid``, ``beam_index[8:0]``, ``beam_sample[15:0]`` (``n`` from
   the ping start), ``beam_i[23:0]``, ``beam_q[23:0]``. No ready. At most
   one beam in 4 cycles. ``beam_ping_start`` with ``beam_desc``,
   ``beam_flags`` (``ping_flags_t``), ``beam_table_id[31:0]`` and
   ``beam_slot[1:0]`` comes one cycle ahead of beam 0 of sample 0, and
   ``beam_ping_end`` with the final flags one cycle after the last beam of
   the ping. ``beam_count[8:0]`` is the beam count of the active table. It
   changes at ``beam_ping_start`` of a ping that forms beams and keeps its
   value through a ping that forms none (256 after reset).

   The flags of a ping are set as follows.

   * A ping start with ``ping_error`` set is ignored, so its samples belong
     to the ping before it.
   * A ping whose spare bank is not loaded at its boundary is dropped. It
     gives ``beam_ping_start`` with ``not_loaded`` set and then
     ``beam_ping_end`` with no beams, and ``not_loaded_event`` pulses.
   * ``link_error_pulse`` flags the newest started ping.
   * A rise of ``link_lost`` flags the running ping with ``link_lost``, and
     the table stream is flushed and restarted.
   * A ping start that arrives while the ping before it still waits for its
     first sweep ends the waiting ping. This happens when the half-sample
     stream stops before that sweep, at a link loss or when the lane
     aligner starts again without one. At the first ``half_ready_valid``
     after the running ping has ended, the overtaken ping gives
     ``beam_ping_start`` and then ``beam_ping_end`` with no beams, with
     ``link_error`` and ``link_lost`` set if a bad frame arrived or the
     link was lost between its start and the start that overtook it, and
     ``not_loaded`` clear. No bank is swapped, the stream is not flushed
     and no event pulses.
   * A delay code that would fall below zero holds at zero and flags the
     ping with ``underflow``. So does a record that arrives after its
     boundary has passed, a record with boundary 0 among them (the loader
     rejects a table with ``N0 = 0``), and a sweep that finds the record
     FIFO empty while its batch still has records. ``underflow_event``
     pulses for each.

Bin stream (detector to fan writer, core)
   ``bin_valid``, ``bin_beam[8:0]``, ``bin_index[12:0]``, ``bin_value[15:0]``.
   No ready. The ping start and end events of the beam stream pass through
   with the same names prefixed ``bin_``, and ``bin_beam_count[8:0]`` follows
   ``beam_count`` one cycle later. A bin comes 10 cycles after the last
   beam sample of its four, and the ping events are delayed by 11 cycles,
   so that each keeps its place among the bins.

Fan hand-over (fan writer to volume merger, sdram)
   ``buffer_claim`` pulses when the fan writer starts the fan of position 0
   of a sweep in sweep buffer ``claim_buffer``, and the merger then gives up
   any work on that buffer. ``fan_closed`` pulses once the fan header has
   been written, with ``closed_buffer``, ``closed_sector``,
   ``closed_position`` and ``closed_sweep[15:0]``. The sweep buffer is bit 0
   of the sweep number. ``ping_overflow`` (core) pulses once for a ping
   that loses a bin, either because the fan writer's FIFO lacks room for
   the whole bin or because the FIFO is not ready (an sdram reset). Such a
   ping is dropped whole from that point. Its fan is closed without the
   valid flag after a drop for room, and never closed after a drop at a
   reset. ``ping_overflow`` also pulses once, a cycle at a time, for every
   fan whose end entry the FIFO had taken but whose header an sdram reset
   kept from being written, unless its ping was dropped for room or for
   its unloaded bank and so is counted already. The sdram side of the fan writer discards FIFO
   entries until it has seen a complete start sequence, and never asks the
   controller for zero words. After a core reset it writes the rest of a
   segment already asked for with ``wr_mask`` 0.

SDRAM client port (sdram domain)
   ``req_valid``, ``req_ready``, ``req_write``, ``req_address[23:0]`` (word),
   ``req_length[8:0]`` (1 to 256 words, never crossing a 512-word page).
   Write data: ``wr_valid``, ``wr_ready``, ``wr_data[31:0]``, ``wr_mask[3:0]``
   (1 writes the byte, DQM = ~mask), exactly ``req_length`` beats after the request is
   accepted. Read data: ``rd_valid``, ``rd_data[31:0]``, no ready, in order,
   ``req_length`` beats. A client asks for a read only when it can take all
   of it. ``req_ready`` is low while the client has a request open and
   until the controller has finished its power-up sequence. Clients in
   priority order: 0 table stream, 1 fan writer, 2 snapshot capture,
   3 volume merger, 4 snapshot readout, 5 host slot writes, 6 table checker.
   Client 0 is guaranteed 600 of every 1,000 cycles and client 2 100 of
   every 1,000 when they ask. The arbiter, its chunks and credits are
   described in ``sdram.rst``.

SDRAM map
   Word addresses, from ``sonar_pkg``. Slot ``s`` starts at
   ``0x040000·s`` and holds the table image at byte offset ``4w + j`` in
   byte ``j`` of word ``w``. The snapshot buffer starts at 0x100000. The fan
   header of sector ``c`` in sweep buffer ``k`` is eight words at
   ``0x140000 + 8·(8k + c)``, its fields little-endian as in the fan header
   of the interface document. The fan itself starts at
   ``0x400000 + 0x0C0000·(8k + c)``, and bin ``b`` starts ``b·B/2`` words
   after it, two beams to a word with the even beam in bits 15:0.

Data payload stream (volume merger and snapshot to host port, eth_tx)
   ``payload_valid``, ``payload_ready``, ``payload_data[31:0]``,
   ``payload_last``, and ``payload_length[15:0]`` (bytes, valid with the
   first word). One UDP payload of a data datagram, header included, first
   byte in bits 31:24. The host port adds the Ethernet, IPv4 and UDP headers
   and interleaves the sources with the command replies.

Table stream control (beam path to its SDRAM reader, crossing core to sdram)
   A 4-bit command word, the command in bits 3:2 and a slot in bits 1:0,
   crosses in a ``bus_sync``. The commands are 0 none, 1 ``LOAD_INIT``,
   2 ``STREAM`` and 3 ``FLUSH``. ``LOAD_INIT`` reads the initial block of
   its slot into a 512-word FIFO (``init_valid``, ``init_word[31:0]``,
   ``init_ready`` on the core side) in this order: header words 0 to 5, the
   aperture table (64 words from byte 0x040), the weight table (2,048 words
   from 0x200), the initial apertures (``ceil(B/4)`` words from 0x2200) and
   the initial codes (``32·B`` words from 0x2400). ``STREAM`` ignores its
   slot bits and streams the records of the slot last loaded into the
   2,048-record FIFO (``record_valid``, ``record[127:0]``, ``record_ready``).
   The FIFO keeps only the 95 bits that the expander reads, and the
   reserved bits leave it as zero.
   The reader takes ``B`` (256 unless the header says 280) and ``R``
   (capped at 61,440) from the header words that it reads. It answers
   ``STREAM`` with ``stream_done`` after the last record word has returned
   and ``FLUSH`` with ``flush_done`` after every outstanding word has
   returned, each a pulse brought into the core.

   The loader writes the weights of stave ``s`` in aperture ``a`` as zero
   when ``s`` lies outside first to last of that aperture, as the model
   does.

Register bus (host port to register file, core)
   ``reg_valid``, ``reg_write``, ``reg_address[15:0]``, ``reg_wdata[31:0]``,
   ``reg_ready``, ``reg_rdata[31:0]``, ``reg_status[2:0]``. A transfer
   completes in the cycle in which ``reg_valid`` and ``reg_ready`` are both
   high, with ``reg_rdata`` and ``reg_status`` valid in that cycle. An access
   takes 6 cycles, and none is accepted during the 192 cycles after a reset
   in which the register file writes its table defaults.

   The register file drives ``config_t`` from flip-flops. ``bin_count`` and
   ``detect_shift`` come from copy registers one cycle behind the registers,
   so that each copy can be placed beside its unit. The unit inputs
   (``status_bits``, ``slot_state``, ``slot_error``, ``ping_number``,
   ``volume_number``, ``count_pulse[10:0]``, ``lane_eye``,
   ``lane_locked``) are registered where they
   arrive, and bit ``k`` of ``count_pulse`` increments the counter at
   ``0x80 + 4k`` one cycle after it is seen.

   The projector delays and merge weights leave on valid/ready ports:
   ``proj_delay_valid``, ``proj_delay_address[6:0]`` (``16s + i``),
   ``proj_delay_data[11:0]``, ``proj_delay_ready``, and ``merge_weight_valid``,
   ``merge_weight_address[5:0]`` (``8l + s``), ``merge_weight_data[15:0]``,
   ``merge_weight_ready``. Any write to a table sends the whole table again,
   and a core reset sends both tables with their defaults.

Slot control (host port and table checker to beam path, core)
   From the host port: ``slot_write_valid`` with ``slot_write[1:0]`` for every
   accepted ``SLOT_WRITE``, ``slot_select_valid`` with ``slot_select[1:0]``,
   and ``slot_commit_valid`` with ``slot_commit[1:0]``,
   ``commit_length[31:0]`` and ``commit_crc[31:0]``, which also go to the table
   checker. From the checker: ``check_done_valid`` with ``check_slot[1:0]``,
   ``check_pass`` and ``check_reason[3:0]``. The beam path owns the slot state
   machine, because it owns the ping boundary, and returns
   ``slot_state[15:0]`` (four 4-bit states), ``slot_error[15:0]``,
   ``slot_write_allowed[3:0]`` (1 for a slot in ``EMPTY``, ``COMMITTED`` or
   ``REJECTED``) and ``slot_select_status[15:0]`` in the layout of the
   ``SLOT_SELECT`` register. For every ``slot_select_valid`` it returns
   ``slot_select_done`` with ``slot_select_refused`` four cycles later,
   five when the decision is formed in the cycle of a ping boundary or an
   abandoned load, six when it is applied in it, and at most eight,
   once the select has been applied or refused, and the command processor
   answers the command from them.

   Inside the beam path each request is registered twice, its decision is
   formed from registers in the next cycle and applied in the one after,
   so back-to-back requests are still decided one per cycle and in order.
   The order given under "Where requests meet" in the interface document is
   unchanged. The table reader registers the SDRAM read data at its input.

   The host port raises ``slot_commit_valid`` only after every burst of
   slot data has reached the controller. The slot writer counts the bursts
   whose beats have all been written and returns the count
   (``bursts_written[5:0]``, Gray code) to the command processor through a
   ``sync_bits``. The commit waits until that count equals the number of
   bursts queued and both slot FIFOs are empty. An sdram reset clears both
   counts and lets a waiting commit go ahead. The table checker returns the identifier and
   beam count of each committed table as ``table_id[3:0][31:0]`` and
   ``table_beams[3:0][8:0]`` (sdram domain).

Unit ports
----------

The streams above are not repeated here. Clocks and resets are named by
domain (``core_clk``, ``core_reset`` and so on); units with one domain call
them ``clk`` and ``reset``.

======================  ===================================================
Module                  Ports beyond the streams
======================  ===================================================
``link_receiver``       Parameter ``FRAMES_PER_TAP`` (16). Link domain:
                        ``link_data[7:0]``, ``lane_locked[7:0]``,
                        ``good_frame_toggle[7:0]`` (flips on every frame with
                        good sync and CRC while a lane is locking or
                        locked), ``link_activity_toggle`` (no reset, toggles
                        every 8 cycles). Core domain:
                        ``lane_locked_core[7:0]``, ``lane_status_core[7:0]``
                        (status bit of each lane in the last popped frame),
                        ``crc_error_pulse`` (one per bad frame of a locked
                        lane), ``realign_pulse``, ``lane_eye_core[7:0]``
                        (``lane_eye_t``: tap, width and count of each lane's
                        last training)
``downconverter``       ``lanes_aligned`` in, the ping mark out
``halfband``            None
``ping_tracker``        Parameters ``MARK_WAIT`` (4,096) and ``DESC_LIMIT``
                        (65,535). ``stave_valid``, ``stave_index``,
                        ``stave_error`` and ``link_lost_tx`` in,
                        ``orphan_mark_pulse`` and ``orphan_ping_pulse`` out
``beam_path``           ``underflow_event``, ``not_loaded_event``; SDRAM
                        client 0
``detector``            ``detect_shift[5:0]``
``fan_writer``          ``bin_count[12:0]``, ``active_slot[1:0]`` (from
                        ``beam_slot``), ``ping_overflow``;
                        ``table_id[3:0][31:0]``, SDRAM client 1 and the fan
                        hand-over (sdram)
``volume_merger``       Merge weight port, ``volume_pace[15:0]``,
                        ``abandon_pulse``, ``volume_number[31:0]`` (core);
                        fan hand-over and SDRAM client 3 (sdram); payload
                        (eth_tx)
``snapshot``            ``snapshot_arm``, ``snapshot_busy``,
                        ``snap_start[15:0]``, ``ping_table_id[31:0]``, the
                        ping start and the baseband stream (core); SDRAM
                        clients 2 (``capture_*``) and 4 (``readout_*``);
                        payload (eth_tx)
``table_checker``       Slot commit in, check result out (core); SDRAM
                        client 6, ``table_id``, ``table_beams`` (sdram)
``sdram_arbiter``       Parameter ``WAIT_LIMIT`` (2,048). The seven client
                        ports as packed arrays, ``memory_ready`` and the
                        chunk port of the controller
``sdram_controller``    Parameter ``INIT_WAIT_CYCLES`` (20,000).
                        ``pin_clk``, ``ready``, the chunk port and the
                        SDRAM pins
``host_port``           Parameter ``PHY_RESET_CYCLES`` (1,200,000). RGMII
                        pins, ``mdc``, ``mdio_out``, ``mdio_oe``,
                        ``phy_reset_n``, ``config_in``, ``rx_bad_pulse``,
                        ``snapshot_arm``, ``snapshot_busy``, two payload
                        streams, SDRAM client 5
``register_file``       Parameters ``VERSION``, ``ETH_RESET_CYCLES``
                        (4,096) and ``IDENTITY_FILE`` (the hex file that
                        fills the identity block RAM). ``config_out``,
                        ``status_bits[15:0]``, ``slot_state``,
                        ``slot_error``, ``count_pulse``,
                        ``ping_number[31:0]``, ``volume_number[31:0]``,
                        ``lane_eye[7:0]``, ``lane_locked[7:0]``, the table
                        write ports
``tx_domain``           Parameter ``COOLED_AT_CONFIGURATION``. See below
======================  ===================================================

``mdio_out`` and ``mdio_oe`` replace an inout in ``host_port``, and the top
level drives the ``mdio`` pin from them. ``ping_number`` of the register
file is the 16-bit ``ping_number`` of the last ping start, zero-extended.

Transmit domain
~~~~~~~~~~~~~~~

``tx_domain`` holds the sequencer, the bridge drive, the duty limiter and
the link watchdog with their crossings.

==============================  ====  ======  ====================================
Port                            Dir   Domain  Function
==============================  ====  ======  ====================================
``settings``                    in    core    ``config_t`` from the register file
``delay_write_valid``           in    core    Projector delay write
``delay_write_address[6:0]``    in    core    ``16 × sector + projector``
``delay_write_data[11:0]``      in    core    Delay in ticks
``delay_write_ready``           out   core    Low while a write is crossing and in
                                              core reset
``desc_valid``, ``desc``        out   core    Descriptor of every ping that fires,
                                              from a 16-entry FIFO
``desc_ready``                  in    core    Descriptor taken
``link_lost_core``              out   core    Watchdog state
``pinging_core``                out   core    The current ping fired
``count_duty``                  out   core    One pulse per ping refused or cut
``count_link_lost``             out   core    One pulse per link loss
``lane_good_toggle[7:0]``       in    link    ``good_frame_toggle`` of the lanes
``link_clock_absent``           out   tx      To the clock unit, holds the link
                                              domain in reset
``sample_clk``, ``ping_sync``   out   pin     Sample clock and ping sync pins
``proj_a``, ``proj_b``          out   pin     Bridge outputs
==============================  ====  ======  ====================================

``COOLED_AT_CONFIGURATION`` starts the duty limiter with its level at zero
and armed. It is a build parameter of ``sonar_top`` that only a short
testbench run sets, and the production image leaves it at 0.

The sequencer takes ``PING_SAMPLES``, ``PULSE_CYCLES`` and the projector
delays of the next sector at the announcement point of the interface
document. It takes ``SECTOR_ORDER`` at the announcement of the first ping
of a sweep. No ping is announced while the
core domain is in reset, so no descriptor can be lost.

Model files
-----------

The model and the testbench exchange little-endian binary files, each with
a JSON file of the same stem that gives its shape.

=====================  ====================================================
File                   Contents
=====================  ====================================================
``staves.bin``         int16 ``[t][64]``, stave input from ``t = 0`` of the
                       first ping, pings back to back
``table_<slot>.bin``   Table image as uploaded
``beams_<ping>.bin``   int32 ``[n][beam][2]`` (I, Q)
``fan_<ping>.bin``     uint16 ``[bin][beam]``, then the 32-byte fan header
``volume_<v>.bin``     uint16 ``[layer][bin][beam]``
``tx_<ping>.json``     Per projector and output, the list of rising and
                       falling ticks from ``E0``
``case.json``          Sound speed, targets, pings, sectors, register
                       settings and file list
=====================  ====================================================

The model returns only what the RTL has produced from the same inputs.
From ``T`` stave samples ``decimate`` returns ``J = (T − 97) // 16 + 1``
outputs, and ``halfband`` returns ``2(J − 4)`` half-samples from ``J``
outputs. The model numbers pings from 0 with every ping fired, so ping
``p`` has sweep ``p // 8`` and position ``p % 8``, and the volume number is
the sweep number.

Top-level ports
---------------

``sonar_top`` has these ports. Each LVDS pair is one port, its negative
pin implied by the I/O standard. Its parameters are
``COOLED_AT_CONFIGURATION`` (0) and ``TRAINING_FRAMES_PER_TAP`` (16, the
frames measured at each delay tap). A short testbench run may lower both,
and the production image keeps the defaults.

=================  =====  =====  ==========================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================
``osc_25m``        in     1      25 MHz board oscillator
``tcxo_12m8``      in     1      12.8 MHz TCXO
``link_clk``       in     1      Forwarded link clock, LVDS
``link_data``      in     8      Lane data, LVDS
``sample_clk``     out    1      1.6 MHz sample clock, LVDS
``ping_sync``      out    1      Ping sync, LVDS
``sdram_clk``      out    1      SDRAM clock
``sdram_cke``      out    1      Clock enable
``sdram_cs_n``     out    1      Chip select
``sdram_ras_n``    out    1      Row strobe
``sdram_cas_n``    out    1      Column strobe
``sdram_we_n``     out    1      Write enable
``sdram_ba``       out    2      Bank address
``sdram_a``        out    13     Address
``sdram_dqm``      out    4      Byte masks
``sdram_dq``       inout  32     Data
``rgmii_txc``      out    1      Transmit clock
``rgmii_tx_ctl``   out    1      Transmit control
``rgmii_txd``      out    4      Transmit data
``rgmii_rxc``      in     1      Receive clock
``rgmii_rx_ctl``   in     1      Receive control
``rgmii_rxd``      in     4      Receive data
``mdc``            out    1      Management clock
``mdio``           inout  1      Management data
``phy_reset_n``    out    1      PHY reset
``proj_a``         out    16     Bridge output A of each projector
``proj_b``         out    16     Bridge output B of each projector
=================  =====  =====  ==========================================

The PHY is assumed to delay ``rgmii_rxc`` by 2 ns against the receive data
(its internal delay), so the image captures the data on the clock edges as
they arrive.

Clocks and resets unit
----------------------

``clock_reset`` holds the three PLLs and every reset synchronizer. In the
top level the SDRAM domain clock is the net ``sdram_domain_clk``, because
``sdram_clk`` is the pin.

======================  =====  ============================================
Port                    Dir    Function
======================  =====  ============================================
``osc_25m``             in     Oscillator, to PLL A and PLL B
``tcxo_12m8``           in     TCXO, to PLL C
``link_clk``            in     Forwarded clock, after its input buffer
``eth_rx_clk``          in     ``rgmii_rxc`` after its input buffer
``domain_reset[4:0]``   in     Register resets: link, core, SDRAM, Ethernet
                               (both directions), transmit
``link_clock_absent``   in     From the link watchdog, tx domain
``core_clk``            out    120 MHz, PLL A
``sdram_clk``           out    100 MHz, PLL A
``sdram_pin_clk``       out    100 MHz, PLL A, 7.917 ns late, for the pin
``eth_tx_clk``          out    125 MHz, PLL B
``eth_txc_clk``         out    125 MHz, PLL B, 90 degrees late, for the pin
``tx_clk``              out    51.2 MHz, PLL C
``*_reset``             out    One per domain: link, core, sdram, eth_rx,
                               eth_tx, tx
``pll_locked[2:0]``     out    Bit 0 A, bit 1 B, bit 2 C, unsynchronized
======================  =====  ============================================

The lag of ``sdram_pin_clk`` (CPHASE 9 and FPHASE 6 of PLL A) places the
read capture edge inside the data window of the SDRAM. The `SDRAM document
<sdram.rst>`__ derives it and the `clock and reset plan <clocks.rst>`__
gives the PLL settings.

PLL A is placed at the upper left site and fed directly from the oscillator
pin, and PLL C at the upper right site directly from the TCXO pin. No pin
reaches both PLL A and PLL B directly, so PLL B at the lower left site takes
the oscillator over general routing.

=============  ==================================================
Reset          Asserted while
=============  ==================================================
``link``       ``CONTROL`` bit 8 is set or the watchdog reports
               the link clock absent
``core``       PLL A is unlocked or ``CONTROL`` bit 9 is set
``sdram``      PLL A is unlocked or ``CONTROL`` bit 10 is set
``eth_rx``     ``CONTROL`` bit 11 is set, PLL A is unlocked, or the
               receive clock is absent (no edge for 64 core cycles,
               present again after 1,024 receive cycles)
``eth_tx``     PLL B is unlocked or ``CONTROL`` bit 11 is set
``tx``         PLL C is unlocked or ``CONTROL`` bit 12 is set
=============  ==================================================

The watchdog reports the link clock absent after 16 tx ticks without a
divided link clock edge, and present again after 1,024 link ticks. It
starts absent after a tx reset, so a tx reset holds the link domain in
reset until 1,024 link ticks after the tx reset ends. The sample clock
keeps running through a tx reset, because the acquisition board derives
its line clock from it.
