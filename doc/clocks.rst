Clock and reset plan
====================

The image has six clock domains. Three PLLs make four of them from the
board's 25 MHz oscillator and 12.8 MHz TCXO, and the acquisition board and
the PHY supply the other two. Every domain is asynchronous to every other,
including link and tx, which are frequency-locked but of unknown phase.
``rtl/top/clock_reset.sv`` holds the PLLs and all reset synchronizers.

========  =========  =====================================  ====================
Domain    Frequency  Source                                 Net in ``sonar_top``
========  =========  =====================================  ====================
link      120 MHz    Forwarded clock, ``link_clk`` pin      ``link_clk`` (port)
core      120 MHz    PLL A, CLKOP                           ``core_clk``
sdram     100 MHz    PLL A, CLKOS                           ``sdram_domain_clk``
eth_rx    125 MHz    PHY receive clock, ``rgmii_rxc`` pin   ``rgmii_rxc`` (port)
eth_tx    125 MHz    PLL B, CLKOP                           ``eth_tx_clk``
tx        51.2 MHz   PLL C, CLKOP                           ``tx_clk``
========  =========  =====================================  ====================

Two more PLL outputs drive pins only. ``sdram_pin_clk`` (PLL A, CLKOS2)
clocks the ODDRX1F of the ``sdram_clk`` pin, and ``eth_txc_clk`` (PLL B,
CLKOS) clocks the ODDRX1F of ``rgmii_txc``.

The pin file puts a ``FREQUENCY`` constraint on each net of the table.
Because nextpnr only warns about a constraint on a net that it cannot find,
the top level must use the net names of the last column. nextpnr also
derives the PLL output constraints from the input frequencies of
``osc_25m`` and ``tcxo_12m8``, so a misnamed net still gets the right
figure, and ``make test-pins`` fails if a named net is missing.

PLL settings
------------

With feedback from CLKOP, an EHXPLLL gives

``f_PFD = f_in / CLKI_DIV``, ``f_CLKOP = f_PFD × CLKFB_DIV``,
``f_VCO = f_CLKOP × CLKOP_DIV`` and ``f_CLKOSn = f_VCO / CLKOSn_DIV``.

The phase detector needs 3.125 MHz to 400 MHz and the VCO 400 MHz to
800 MHz. An output is in phase with CLKOP when its ``CPHASE`` is its
divider minus one. Each further ``CPHASE`` step delays it by one VCO period
and each ``FPHASE`` step by an eighth of one.

=============  ========  ========  ========
Setting        PLL A     PLL B     PLL C
=============  ========  ========  ========
Input          25 MHz    25 MHz    12.8 MHz
CLKI_DIV       5         1         1
f_PFD          5 MHz     25 MHz    12.8 MHz
CLKFB_DIV      24        5         4
f_VCO          600 MHz   500 MHz   614.4 MHz
CLKOP_DIV      5         4         12
CLKOP_CPHASE   4         3         11
CLKOP          120 MHz   125 MHz   51.2 MHz
CLKOS_DIV      6         4         --
CLKOS_CPHASE   5         4         --
CLKOS          100 MHz   125 MHz,  --
                         +90°
CLKOS2_DIV     6         --        --
CLKOS2_CPHASE  9         --        --
CLKOS2_FPHASE  6         --        --
CLKOS2         100 MHz,  --        --
               +285°
FPHASE, other  0         0         0
Site           UL        LL        UR
=============  ========  ========  ========

51.2 MHz cannot come from 25 MHz, because the smallest divider that gives
a whole ratio (25 MHz to 51.2 MHz is 256/125) would need a 0.2 MHz phase
detector. PLL C therefore runs from its own TCXO, with a 128-tick carrier
period and a 32-tick sample clock period.

PLL B turns CLKOS by one 2 ns VCO step, which is 90 degrees at 125 MHz, so
``rgmii_txc`` is centred in the transmit data eye. PLL A turns CLKOS2 by
four VCO steps and six fine steps, 4.75 × 1.667 ns = 7.92 ns (285 degrees
at 100 MHz). That phase places the SDRAM read data over the controller edge
four cycles after each READ and keeps the command hold at the SDRAM
positive. The budget and its assumed board figures are in `Input and
output timing <io_timing.rst>`__, with those of the other interfaces.

The PLL input pins and sites are described in the pin plan. The link and
Ethernet receive clocks go straight onto the primary clock network.

Resets
------

Every domain has its own active-high reset, asserted asynchronously and
released on the third rising edge of its own clock after its causes have
gone (``rtl/common/reset_sync``). The causes of each reset are these.

================  ============================================================
Reset             Asserted while
================  ============================================================
``link_reset``    ``CONTROL`` bit 8, or the link clock is absent
``core_reset``    ``CONTROL`` bit 9 (held for 16 core cycles), or PLL A is unlocked
``sdram_reset``   ``CONTROL`` bit 10, or PLL A is unlocked
``eth_rx_reset``  ``CONTROL`` bit 11, or the PHY receive clock is absent
``eth_tx_reset``  ``CONTROL`` bit 11, or PLL B is unlocked
``tx_reset``      ``CONTROL`` bit 12, or PLL C is unlocked
================  ============================================================

The ``CONTROL`` bits reach ``clock_reset`` as ``domain_reset[4:0]``
(link, core, SDRAM, Ethernet, transmit). They feed asynchronous reset
inputs, so the register file must drive them straight from flip-flops.
Bit 9 is cleared by the reset that it requests, so it is not taken into
the synchronizer directly. ``clock_reset`` samples it on the core clock
and holds the request for 16 cycles on a register that only the lock of
PLL A resets, which keeps an asynchronous loop out of the core reset
(``make test-clock-reset`` measures the reset that the bit gives).

The core and SDRAM resets each reach their units on a global line. The
last synchronizer stage drives a DCCA, and the global line behind it takes
the reset to the units of the domain at nearly one delay (all 19 core and
7 of the 8 SDRAM reset inputs listed in ``sonar_top``). The SDRAM
controller takes a fabric copy of the last stage instead, because the
global lines do not reach the LSR inputs of the I/O cells that hold its
pin registers. That copy has the same input and asynchronous assertion, so the
release latency is three cycles on every path. ``make synth`` fails unless
``scripts/check_reset_copies.py`` finds one DCCA for each domain, fed by a
flip-flop and driving at least 1,000 core loads or 100 SDRAM loads, and
the SDRAM controller's copy on a flip-flop of its own.

The link reset cannot take a global buffer, so each of the eight lanes
takes it through a two-stage ``reset_sync`` of its own placed beside the
lane. That copy resets the lane receiver, the write side of its frame
FIFO, its bad frame synchronizer and its eye crossing. It is asserted at
once and released two link cycles after ``link_reset``, and the lanes may
leave reset in different cycles. This is safe because each lane trains
alone and the aligner holds every lane at its first marked frame until all
eight are locked. Both stages are kept in synthesis (``KEEP_CHAIN``), and
``make netlist-link`` fails when two lanes share a stage or a lane's
receiver is reset from another net.

A reset of the SDRAM domain may end in any cycle of the device's command
timing. The controller then holds its first command for tRFC before it
precharges every bank again, which ``make formal-sdram`` proves for a reset
that rises and falls in any cycle (SDRAM controller and arbiter, "Command
timing proof").

The link domain has no PLL, so the link watchdog in the tx domain watches
a free-running divider of the link clock. It asserts ``link_clock_absent``
when the divider has not moved for 16 tx ticks (about 0.3 µs) and releases
it after the clock has run for 1,024 link ticks. ``link_clock_absent`` is
set while the tx domain is in reset.

The PHY receive clock is watched the same way from the core clock. The
eth_rx reset is held until ``rgmii_rxc`` has run for 1,024 cycles, and it
is asserted again when the clock has not moved for 64 core cycles. The
watch is itself reset while PLL A is unlocked, so eth_rx is also held in
reset then.

What a reset of one domain does
-------------------------------

Every asynchronous FIFO between two domains holds both of its pointers
until both sides are out of reset. While either side is in reset, the
writer sees the FIFO full and the reader sees it empty, and no entry
written before the reset is ever read after it. The register crossing into
the tx domain delivers nothing while the tx domain is in reset and
delivers the current registers again once it is out.

link
   The lanes lose lock and retrain. The core sees no frames. The watchdog
   sees no good frame on lane 0 and declares the link lost four sample
   periods later, which ends a running pulse within one tick, stops new
   pings and marks the current ping invalid. Pinging resumes by itself at
   the first ping period after every lane has delivered 1,024 consecutive
   good frames.

core
   The sequencer fires no ping while the core is in reset, because the
   descriptor FIFO cannot take its descriptor. A ping already announced on
   ping sync still fires, and the sequencer writes its descriptor at E0.
   If the core is still in reset at E0, the descriptor is dropped and the
   core counts the mark as an orphan once it is out of reset. If the reset
   has ended before E0, the ping is paired and then dropped because its
   bank is not loaded, and it counts once in ``COUNT_NOT_LOADED`` and once
   in ``COUNT_DROPPED``. The registers return to their defaults with the
   core, so ``RUN`` is clear afterwards.

sdram, eth_rx and eth_tx
   These domains reach the tx and link domains only through the core, so a
   reset of one of them alone leaves pinging and the link running. Their
   effect on the core is stated with the units that own those FIFOs.

tx
   The sequencer, transmitter and watchdog return to their reset state and
   every projector output goes low at once. The sample clock keeps running,
   because its divider has no reset, so the acquisition board keeps its
   line clock. The duty limiter level is outside every reset and keeps
   falling during the reset, so a tx reset never grants a pulse. The
   watchdog starts with the link lost and the link clock absent, so the
   link domain is held in reset until the link clock has run 1,024 ticks
   after the tx reset ends, and the lanes then retrain. Pinging resumes
   after 1,024 good frames on every lane, with ping number 0 and a new
   sweep.

A PLL losing lock acts as a register reset of the domains that it clocks,
asserted at once. A lost PLL C also holds the link domain in reset, as
above.

Lane eye crossing
-----------------

Each lane sends its training result (chosen tap, width and training
count, 23 bits) to the register file through a ``bus_sync`` of its own,
one word at the end of every sweep of its 128 taps. A sweep takes at least
128 × 16 frames, so the handshake (6S + 5D) is idle long before the next
word. A link reset sends zero, and a core reset delivers the last word
again, as for every ``bus_sync``. The lock bit beside it in ``LANE_EYE``
is the existing ``sync_bits`` copy of the lane locks. ``make crossings``
fails unless it finds routed nets into the ``eye_sync`` cells in both
directions (request and word from link to core, acknowledge and refresh
back), each within the 8.33 ns bound.

====  ====  ==================================  ======================================
From  To    What crosses                        How
====  ====  ==================================  ======================================
link  core  Tap, width and count of each lane   ``bus_sync``, 23 bits, one per lane
core  link  Acknowledge and refresh toggles of  ``sync_bits`` inside each ``bus_sync``
            those words
====  ====  ==================================  ======================================

Crossings of the transmit domain
--------------------------------

================  ======  ======================  ==========================================
From              To      What crosses            How
================  ======  ======================  ==========================================
core              tx      Ping and sweep          ``bus_sync``, refreshed continuously, taken
                          registers               at the announcement of each ping
core              tx      Projector delay writes  ``bus_sync``, one write per handshake,
                                                  ``delay_write_ready`` low while busy or in
                                                  core reset
tx                core    Ping descriptors        ``async_fifo``, 16 entries
core              tx      Core reset              ``reset_sync``, no ping fires while it is set
link              tx      Good-frame toggle of    ``sync_bits``, one toggle per lane, frames
                          each lane               32 ticks apart
link              tx      Link clock divider      ``sync_bits`` on bit 3 of a free-running
                                                  divider, edges 8 link ticks apart
tx                link    ``link_clock_absent``   ``reset_sync`` of ``link_reset``
tx                core    Link lost, pinging      ``sync_bits``
tx                core    Limiter and link-loss   Toggles without reset, ``sync_bits``, and an
                          events                  edge detector that waits three cycles after
                                                  a core reset
eth_rx            core    PHY clock divider       ``sync_bits`` on bit 3 of a free-running
                                                  divider, edges 8 PHY cycles apart
================  ======  ======================  ==========================================

The receive delay adds three crossings between the core and eth_rx
domains, all on the common cells and listed with their bounds in the
specification. ``make crossings`` fails unless it finds routed nets into
each of the three cells (``delay_target_cross``, ``delay_state_cross``
and ``rx_good_cross``) on their pairs, and for both ``bus_sync`` cells
into their handshake return as well.

================  ======  ======================  ==========================================
From              To      What crosses            How
================  ======  ======================  ==========================================
core              eth_rx  Target word of the      ``bus_sync``, 7 bits, refreshed
                          delay cells             continuously, known only from the first
                                                  word delivered after the eth_rx copy of
                                                  the receive FIFO hold releases
eth_rx            core    Count, target seen by   ``bus_sync``, 15 bits, refreshed
                          the delay control and   continuously, taken as live only from the
                          its known flag          first word delivered after the core copy
                                                  of the receive FIFO hold releases
eth_rx            core    Good-frame event        ``pulse_sync``, frames at least 84 cycles
                                                  apart
================  ======  ======================  ==========================================

A ``bus_sync`` keeps its last word through a reset of its sending side.
Each hold copy releases five cycles of its own clock after the resets
end, which at most clock phases is before the first word sent after the
reset arrives, so the word already held must not be trusted. A word that
was in flight when the reset asserted is delivered within three cycles of
its request or of the end of a reset of the receiving side, while the
hold is still set, and is ignored as well. While the core's word is
unknown the controller steps the cells to the built-in word, which is the
working word after every core reset.

The cells' ``LOADN`` has no clock. It is driven by a flip-flop of the
eth_rx domain that the eth_rx reset sets low asynchronously, so the cells
return to the built-in word at once, even while ``rgmii_rxc`` is absent.

The registers reach the sequencer within about 0.3 µs of a write. All of
them are taken together at the announcement point of the next ping, 7
sample periods less 16 ticks before its E0, when the sync code starts and
the sequencer loads the 16 delays of the sector. Registers that arrive
after that point wait for the following ping. Writes of one host command
that arrive on both sides of an announcement point are split between two
pings. The sweep registers are taken at the announcement of the first
ping of a sweep.
