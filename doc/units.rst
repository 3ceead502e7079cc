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
     localparam logic signed [17:0] DDC_COEF [0:192] = '{...};
     localparam int HB_SHIFT = ...;
     localparam logic signed [17:0] HB_COEF [0:3] = '{...};   // g[0] nearest the midpoint
     localparam logic signed [17:0] PHASOR_COS [0:15] = '{...};
     localparam logic signed [17:0] PHASOR_SIN [0:15] = '{...};
   endpackage

Beam sample ``n`` of a ping is formed at the time of down-converter output
``n`` of that ping. A delay spans at most ±256 quanta (four baseband
samples), so beam sample ``n`` reads half-samples ``2n - 8`` to ``2n + 8``.
The half-band emits the pair of output ``j`` after output ``j + 4`` has
arrived, so the sweep for beam sample ``n`` runs once ``half_ready_sample``
has reached ``n + 4``, which is after down-converter output ``n + 8``.
Samples before the mark belong to the previous ping and are used as they
are.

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
                                      ``reset_sync``, ``pulse_sync``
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
Transmit and sequencer   rtl/tx       ``ping_sequencer``, ``transmitter``,
                                      ``duty_limiter``, ``link_watchdog``
=======================  ===========  =====================================

Streams between units
---------------------

Stave stream (link receiver to down-converter, core)
   ``stave_valid``, ``stave_index[5:0]``, ``stave_sample[15:0]``,
   ``stave_mark``, ``stave_ping[3:0]``, ``stave_error``. No ready. One
   frame is 64 beats, staves 0 to 63 in order, at most one frame in 75
   cycles. ``stave_mark``, ``stave_ping`` and ``stave_error`` are valid on
   every beat of the frame. ``stave_error`` is a bad CRC (samples zeroed).
   ``lanes_aligned`` is high while frames flow.

Baseband stream (down-converter to half-band and snapshot, core)
   ``bb_valid``, ``bb_stave[5:0]``, ``bb_i[15:0]``, ``bb_q[15:0]``,
   ``bb_sample[15:0]`` (free-running output count, wraps). No ready. 64
   beats per output, staves in order, at most one output in 1,150 cycles.

Ping start (ping tracker to beam path, core)
   ``ping_valid``, ``ping_desc`` (``ping_desc_t``), ``ping_sample[15:0]``
   (the ``bb_sample`` of output 0 of the ping), ``ping_error`` (mark
   without descriptor, or a mark off the decimation phase). One pulse per
   ping, before the first baseband beat of that ping. ``link_error_pulse``
   marks a frame with a bad CRC. ``link_lost`` is the watchdog state,
   synchronized.

Half-sample stream (half-band to beam path, core)
   ``half_valid``, ``half_stave[5:0]``, ``half_index[15:0]`` (``m``, free
   running, wraps), ``half_i[15:0]``, ``half_q[15:0]``. No ready. Two beats
   per stave per output. ``half_ready_sample[15:0]`` with
   ``half_ready_valid`` follows the last beat of each output and gives the
   output ``j`` whose midpoint has just been written.

Beam stream (beam path to detector, core)
   ``beam_valid``, ``beam_index[8:0]``, ``beam_sample[15:0]`` (``n`` from
   the ping start), ``beam_i[23:0]``, ``beam_q[23:0]``. No ready. At most
   one beam in 4 cycles. ``beam_ping_start`` with ``beam_desc`` and
   ``beam_flags`` (``ping_flags_t``) precedes beam 0 of sample 0, and
   ``beam_ping_end`` with the final flags follows the last beam of the
   ping. ``beam_count[8:0]`` is the beam count of the active table.

Bin stream (detector to fan writer, core)
   ``bin_valid``, ``bin_beam[8:0]``, ``bin_index[12:0]``, ``bin_value[15:0]``.
   No ready. The ping start and end events of the beam stream pass through
   with the same names prefixed ``bin_``.

SDRAM client port (sdram domain)
   ``req_valid``, ``req_ready``, ``req_write``, ``req_address[23:0]`` (word),
   ``req_length[8:0]`` (1 to 256 words, never crossing a 512-word page).
   Write data: ``wr_valid``, ``wr_ready``, ``wr_data[31:0]``, ``wr_mask[3:0]``
   (1 keeps the byte), exactly ``req_length`` beats after the request is
   accepted. Read data: ``rd_valid``, ``rd_data[31:0]``, no ready, in order,
   ``req_length`` beats. A client asks for a read only when it can take all
   of it. Clients in priority order: 0 table stream, 1 fan writer,
   2 snapshot capture, 3 volume merger, 4 snapshot readout, 5 host slot
   writes, 6 table checker. Client 0 is guaranteed 600 of every 1,000
   cycles and client 2 100 of every 1,000 when they ask.

Data payload stream (volume merger and snapshot to host port, eth_tx)
   ``payload_valid``, ``payload_ready``, ``payload_data[31:0]``,
   ``payload_last``, and ``payload_length[15:0]`` (bytes, valid with the
   first word). One UDP payload of a data datagram, header included, first
   byte in bits 31:24. The host port adds the Ethernet, IPv4 and UDP headers
   and interleaves the sources with the command replies.

Table stream control (beam path to its SDRAM reader, crossing core to sdram)
   Commands ``LOAD_INIT(slot)``, ``STREAM(slot, records)``, ``FLUSH``. The
   reader answers with ``init_word`` beats (32-bit words of the image from
   offset 0x200 to the end of the initial delays, in address order) and
   fills the record FIFO (``record_valid``, ``record[127:0]``, ``record_ready``
   on the core side), and reports ``init_done`` and ``stream_done``.

Register bus (host port to register file, core)
   ``reg_valid``, ``reg_write``, ``reg_address[15:0]``, ``reg_wdata[31:0]``,
   ``reg_ready``, ``reg_rdata[31:0]``, ``reg_status[2:0]``. The register file
   drives ``config_t`` to the units and takes counter increment pulses.

Slot control (host port to beam path and table checker, core)
   ``slot_write_allowed[3:0]``, ``slot_select_valid``, ``slot_select[1:0]``,
   ``slot_commit_valid``, ``slot_commit[1:0]``, ``commit_length[31:0]``,
   ``commit_crc[31:0]``, and ``slot_state[15:0]`` (four 4-bit states) back.
   The slot state machine is in the beam path, which owns the ping boundary.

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

Top-level ports
---------------

``sonar_top`` has these ports. Each LVDS pair is one port, its negative
pin implied by the I/O standard.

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

Clocks and resets unit
----------------------

``clock_reset`` holds the three PLLs and every reset synchronizer.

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
``sdram_pin_clk``       out    100 MHz, PLL A, phase-shifted for the pin
``eth_tx_clk``          out    125 MHz, PLL B
``eth_txc_clk``         out    125 MHz, PLL B, 90 degrees late, for the pin
``tx_clk``              out    51.2 MHz, PLL C
``*_reset``             out    One per domain: link, core, sdram, eth_rx,
                               eth_tx, tx
``pll_locked[2:0]``     out    A, B, C, unsynchronized
======================  =====  ============================================
