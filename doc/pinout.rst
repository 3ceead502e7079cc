Pin and bank plan
=================

The image uses six of the nine I/O banks of the LFE5U-85F-8BG381. The two
left banks carry the acquisition link at 2.5 V, the two right banks carry
the SDRAM at 3.3 V, and the two top banks carry the Ethernet PHY at 2.5 V
and the projector bridges at 3.3 V. Bank 8 is left to the configuration
flash. Every pin was taken from the Trellis package database for CABGA381,
and ``constraints/sonar.lpf`` gives every top-level port its pin and I/O
standard.

=========  ======  ============================================  =====  =====
Bank       VCCIO   Signals                                       Used   Pins
=========  ======  ============================================  =====  =====
0 (top)    2.5 V   RGMII, MDC, MDIO, PHY reset, 25 MHz clock     16     27
1 (top)    3.3 V   32 projector bridge outputs                   32     33
2 (right)  3.3 V   SDRAM data 0 to 15, address, TCXO             34     34
3 (right)  3.3 V   SDRAM clock, command, data 16 to 31           24     33
6 (left)   2.5 V   Lanes 4 to 7, ping sync                       10     33
7 (left)   2.5 V   Forwarded clock, lanes 0 to 3, sample clock   12     32
8          3.3 V   Configuration flash                           --     13
=========  ======  ============================================  =====  =====

The Used column counts both pins of every LVDS pair.

Checking the plan
-----------------

You check the pin file with ``make check-pins``, which runs
``scripts/check_pins.py`` against the package database and the port table
of ``doc/units.rst``. It checks that every port is located once on a pin of
the package and in its planned bank, that no pin or LVDS complement is
used twice, that the I/O standards of each bank agree on one VCCIO, that
every LVDS port is on the A pin of a pair in a 2.5 V bank (outputs only in
banks 2, 3, 6 and 7), that the four clock inputs are on primary clock
pins, that the two PLL references reach their PLLs directly, and that each
of the six clock domains has its frequency.

``make test-pins`` runs the checker on the real pin file, on the
deliberately bad ``tests/pins/bad_pins.lpf`` and on fifteen single faults
planted in copies of the real file, each of which must fail. It then
places, routes and packs ``tests/pins/pin_top.sv``, a stand-in top level
with every port, the real clock unit and the real transmit domain, and
checks in the routed design that every port is on its pin, that every PLL
reference is routed, that PLL A and PLL C take theirs on the dedicated pin
path, that nextpnr found every constrained clock net, and that the 34
transmit outputs are launched from the output registers of their I/O
cells.

Left banks: acquisition link
----------------------------

Each LVDS port is the A pin of an A/B pair. The B pin carries the
complement and is implied by the ``LVDS`` standard. Every input has the
on-chip 100 ohm termination (``DIFFRESISTOR=100``). Banks 6 and 7 hold 16
A/B pairs with true LVDS outputs, and the link takes 11 of them. The pairs
are chosen next to the primary clock rows (row 44 of bank 7 and row 47 of
bank 6), so the lanes sit close to the link receiver on the left edge.

Bank 7:

==================  =====  ========  ===  ========================
Port                A pin  B pin     Dir  Pin function
==================  =====  ========  ===  ========================
``link_clk``        G3     F3        in   PCLKT7_1
``link_data[0]``    H4     G5        in   GR_PCLK7_1
``link_data[1]``    C1     D1        in
``link_data[2]``    A2     B1        in
``link_data[3]``    F4     E3        in
``sample_clk``      E4     D5        out
==================  =====  ========  ===  ========================

Bank 6:

==================  =====  ========  ===  ========================
Port                A pin  B pin     Dir  Pin function
==================  =====  ========  ===  ========================
``link_data[4]``    G2     F1        in   PCLKT6_1
``link_data[5]``    J4     J5        in   GR_PCLK6_0
``link_data[6]``    K2     J1        in
``link_data[7]``    M4     N5        in
``ping_sync``       N3     M3        out
==================  =====  ========  ===  ========================

The pair on row 56 of bank 6 (K4 and K5) is left free because K5 is the
bank's reference voltage pin. The pairs A4/A5 and C4/B4 of bank 7 and
N2/M1 and P1/P2 of bank 6 are spare.

Right banks: SDRAM and TCXO
---------------------------

All SDRAM pins are LVCMOS33 with 8 mA drive and fast slew. The address and
command pins sit in the middle of the right edge, where banks 2 and 3 meet,
and the two halves of the data bus sit above and below them with their
byte masks. ``sdram_clk`` is driven by an ODDRX1F clocked by
``sdram_pin_clk``, the phase-shifted copy from PLL A.

Bank 2:

==================  =====================================================
Pins                Ports
==================  =====================================================
C18 D17 E16 F16     ``sdram_dq[0]`` to ``sdram_dq[3]``
D18 E17 E18 F18     ``sdram_dq[4]`` to ``sdram_dq[7]``
F17 G18 G16 H16     ``sdram_dq[8]`` to ``sdram_dq[11]``
H18 H17 J17 J16     ``sdram_dq[12]`` to ``sdram_dq[15]``
K16 K17             ``sdram_dqm[0]``, ``sdram_dqm[1]``
C20 D19 D20 E19     ``sdram_a[0]`` to ``sdram_a[3]``
E20 F19 F20 G20     ``sdram_a[4]`` to ``sdram_a[7]``
G19 H20 J18 K18     ``sdram_a[8]`` to ``sdram_a[11]``
J19 K19 K20         ``sdram_a[12]``, ``sdram_ba[0]``, ``sdram_ba[1]``
J20                 ``tcxo_12m8`` (LVCMOS33, PCLKT2_0)
==================  =====================================================

Bank 3:

==================  =====================================================
Pins                Ports
==================  =====================================================
L20 M20 L19 M19     ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``,
                    ``sdram_ras_n``
L16 L17             ``sdram_cas_n``, ``sdram_we_n``
L18 M18             ``sdram_dqm[2]``, ``sdram_dqm[3]``
N16 M17 N18 P17     ``sdram_dq[16]`` to ``sdram_dq[19]``
N17 P16 R16 R17     ``sdram_dq[20]`` to ``sdram_dq[23]``
N19 N20 P19 P18     ``sdram_dq[24]`` to ``sdram_dq[27]``
P20 R20 T20 U20     ``sdram_dq[28]`` to ``sdram_dq[31]``
==================  =====================================================

Bank 2 is full. Bank 3 has nine spare pins (T16, T19, R18, U19, T18, U18,
U17, U16 and T17). D20 and P16 are reference voltage pins used as ordinary
I/O, which is allowed because no referenced standard is used in banks 2
and 3.

Top banks: Ethernet and projectors
----------------------------------

Bank 0 holds the PHY at 2.5 V. The receive group sits around the primary
clock pins so that ``rgmii_rxc`` and its data are close together. Each of
``rgmii_rxd[3:0]`` and ``rgmii_rx_ctl`` passes through a DELAYF, 39 taps at
configuration, into an IDDRX1F, both in the I/O logic of its own pin, so a
pin swap within the group keeps the timing. The delay offsets the primary clock network
that ``rgmii_rxc`` crosses, as budgeted in `Input and output timing
<io_timing.rst>`__.

==================  =====  =====  ====================================
Port                Pin    Dir    Buffer
==================  =====  =====  ====================================
``osc_25m``         B11    in     LVCMOS25, PCLKT0_0
``rgmii_rxc``       A10    in     LVCMOS25, PCLKT0_1
``rgmii_rx_ctl``    A11    in     LVCMOS25
``rgmii_rxd[0]``    A9     in     LVCMOS25
``rgmii_rxd[1]``    B10    in     LVCMOS25
``rgmii_rxd[2]``    B9     in     LVCMOS25
``rgmii_rxd[3]``    C10    in     LVCMOS25
``rgmii_txc``       D9     out    LVCMOS25, 8 mA, fast
``rgmii_tx_ctl``    E9     out    LVCMOS25, 8 mA, fast
``rgmii_txd[0]``    A7     out    LVCMOS25, 8 mA, fast
``rgmii_txd[1]``    A8     out    LVCMOS25, 8 mA, fast
``rgmii_txd[2]``    C8     out    LVCMOS25, 8 mA, fast
``rgmii_txd[3]``    B8     out    LVCMOS25, 8 mA, fast
``mdc``             E8     out    LVCMOS25, 4 mA, slow
``mdio``            D8     inout  LVCMOS25, 4 mA, slow, pull-up
``phy_reset_n``     C6     out    LVCMOS25, 4 mA, slow
==================  =====  =====  ====================================

Bank 1 holds the 16 bridges at 3.3 V, LVCMOS33 with 8 mA drive and slow
slew. Each bridge takes both pins of one pair, so its two outputs are
routed side by side on the board. A15 is spare. The bridge outputs, the
sample clock and ping sync are registered in their I/O cells. The
transmitter marks those registers with ``syn_useioff``, and nextpnr packs
them into the output register (``OUTREG``) of each I/O cell, so every pin
changes within the clock-to-out of one tick edge. The skew between them is
budgeted in `Input and output timing <io_timing.rst>`__.

=========  ======  ======    =========  ======  ======
Projector  A pin   B pin     Projector  A pin   B pin
=========  ======  ======    =========  ======  ======
0          D11     E11       8          B15     C15
1          B12     C12       9          D15     E15
2          D12     E12       10         A16     B16
3          A12     A13       11         C16     D16
4          B13     C13       12         B17     C17
5          D13     E13       13         A17     B18
6          A14     C14       14         A18     B19
7          D14     E14       15         A19     B20
=========  ======  ======    =========  ======  ======

Clock pins and PLLs
-------------------

The 85k device has four EHXPLLL sites, one in each corner. Each takes its
reference over general routing or directly from a few pads. The direct
pads were read from the nextpnr routing graph of the device.

======  ===========================================================
PLL     Pads that reach it directly
======  ===========================================================
UL      PCLKT0_0, PCLKT0_1, PCLKT7_0, PCLKT7_1, ULC_GPLL0T_IN,
        ULC_GPLL1T_IN
UR      PCLKT1_0, PCLKT1_1, PCLKT2_0, PCLKT2_1, URC_GPLL0T_IN,
        URC_GPLL1T_IN
LL      PCLKT6_0, PCLKT6_1, LLC_GPLL0T_IN
LR      PCLKT3_0, PCLKT3_1, LRC_GPLL0T_IN
======  ===========================================================

PLL A is placed at UL and takes the oscillator directly from B11. PLL C is
placed at UR and takes the TCXO directly from J20. PLL B also needs the
oscillator, and no pad reaches two corners, so PLL B is placed at LL and
takes the oscillator over general routing. A DCCA on that path was tried
first, to bring the reference over the primary clock network, but nextpnr
0.11 then left the PLL input unrouted without a warning. The routed check
of ``make test-pins`` catches that case.

The forwarded link clock and the PHY receive clock do not feed a PLL. They
enter the primary clock network from PCLKT7_1 and PCLKT0_1.
