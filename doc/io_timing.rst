Input and output timing
=======================

nextpnr times every path between registers inside the device, but it takes
the pads as untimed start and end points and gives the I/O registers fixed
figures instead of those of the database (see the timing sign-off, "What
the hold check does not cover"). The timing at the pins is therefore
budgeted here, one budget for each external interface. The device figures
are the speed grade 8 figures of the Project Trellis timing database, the
same figures that nextpnr reads, and the input delay taps come from the
Trellis device database. Every board or partner figure is marked
*assumed*. Replace it with the figure of the chosen part, or of the routed
board, before layout freezes.

The summary below and every table with a Source or an Arithmetic column
are printed by ``scripts/io_budget.py``. You run it as::

   python3 scripts/io_budget.py

It reads the cell figures from ``ECP5/timing/speed_8/cells.json`` and the
input delay word from ``ECP5/tiledata/PICL0/bits.db`` of the Trellis
database (``--database``, by default ``/usr/local/share/trellis/database``),
the I/O standards and clock frequencies from ``constraints/sonar.lpf``, and
the PLL phases, the SDRAM read timing, the sample clock period and the PHY
reset count from the RTL. It stops with an error that names the file, cell
or field that it cannot find. The assumed figures are set in the script, so
change one there and paste the new tables here. ``make test-flowcheck``
runs the script and fails when any of these tables differs from its output
(``tests/flow/test_io_budget.py``). The port tables and the text are
written by hand.

A value given as a range runs from the least to the greatest of the
database's three corners, over both edges. Where pins share one budget, the
whole range of an output buffer is taken as the mismatch between two pins,
which is pessimistic.

.. io_budget: summary

==========================  ========================================  =============  ===============================
Interface                   Worst check                               Margin         Result
==========================  ========================================  =============  ===============================
Acquisition link            Least margin after training, either side  0.278 ns       closes
Sample clock and ping sync  Sample clock jitter                       0.700 ns       closes
Projector drives            Skew against one tick                     16.557 ns      closes
SDRAM                       Command and write data hold               0.784 ns       closes
RGMII receive               Setup and hold together                   1.698 ns of Δ  closes for 0.180 < Δ < 1.878 ns
RGMII transmit              Setup at the PHY                          0.466 ns       closes
PHY reset                   Reset pulse                               9.53 µs        closes
==========================  ========================================  =============  ===============================

Every budget closes on its assumed figures. The RGMII receive budget
closes over a range of the clock network delay Δ, which neither the
database nor a run gives, and you must show that the board's Δ lies in that
range. Two more rest on figures that nobody has supplied yet: the input
delay tap step, which neither database gives, and the sample clock jitter
that the acquisition board accepts.

Acquisition link
----------------

==================  =========  ========  ===================================================
Port                Pin        Buffer    Cells and clock
==================  =========  ========  ===================================================
``link_clk``        G3, F3     LVDS in   PCLKT7_1 straight onto the primary clock network,
                                         ``SCLK`` of every lane's IDDRX1F and the link domain
``link_data[0:3]``  bank 7     LVDS in   DELAYF, then IDDRX1F on ``link_clk``
``link_data[4:7]``  bank 6     LVDS in   DELAYF, then IDDRX1F on ``link_clk``
==================  =========  ========  ===================================================

The board forwards a 120 MHz clock and sends one bit on each of its edges.
The clock feeds no PLL. It goes from its pad onto the primary clock network,
which clocks the IDDRX1F of all eight lanes and the link domain behind
them. Each IDDRX1F takes the bit of the rising edge into Q0 and the bit of
the falling edge into Q1. The insertion delay of that network and the
phase of the board's clock against the data are unknown but fixed, and each
lane absorbs them in training together with its cable skew. A routed run
gives no figure for that insertion delay either, because nextpnr's model
takes the global network as zero delay (see the RGMII receive budget).
What the budget has to cover is therefore the eye, the reach of the input
delay, and whatever moves after training (the drift term).

A skew of up to two bit periods is taken in two parts. Whole bits are taken
by the frame search, which tests every one of the 150 bit positions of a
frame and the bit slip between Q0 and Q1. The fraction of a bit is taken by
the lane's DELAYF. Training steps the delay from tap 0 to the last tap,
calls a tap clean when 16 frames in a row pass there, and then sets the
delay to the start of the widest clean run plus half its length, rounded
down, keeping the first run of equal width (``rtl/link/link_lane.sv``). The
script runs that procedure on a model of the eye at 1,000 data phases
across one unit interval and keeps the least distance from the chosen tap
to an edge of the eye.

The duty error of the forwarded clock moves the falling-edge sample against
the rising-edge one, and one delay serves both, so the error comes off the
eye. The device database gives the delay word as seven bits, 128 taps, but
neither database gives the tap step.

.. io_budget: link-items

==========================================  ================  ===========================================
Item                                        Value             Source
==========================================  ================  ===========================================
Unit interval, 240 Mb/s                     4.167 ns          ``link_clk`` 120 MHz, two bits a cycle
Cable skew, every lane against the clock    2 bits, 8.333 ns  requirement
IDDRX1F setup, hold                         0.305, 0.197 ns   speed 8, ``IOLOGIC`` ``IDDRX1F`` ``DI``
IDDRX1F clock pulse width                   2.000 ns          speed 8, ``IOLOGIC`` ``IDDRX1F``
LVDS input buffer, clock and data           0.437 ns          speed 8, ``PIO`` ``LVDS`` ``PAD``–``PADDI``
LVDS input pulse width                      1.250 ns          speed 8, ``PIO`` ``LVDS``
DELAYF taps                                 128               device database, ``DEL_VALUE`` width
DELAYF tap step                             0.025 ns          *assumed*, in neither database
Data jitter at the pins, peak to peak       0.500 ns          *assumed*, board and cable
Forwarded clock duty error                  0.200 ns          *assumed*, board
Drift of clock against data after training  0.200 ns          *assumed*, temperature
==========================================  ================  ===========================================

.. io_budget: link-results

===========================================  =====================================  =========  ================
Check                                        Arithmetic                             Margin     Result
===========================================  =====================================  =========  ================
Eye at the IDDRX1F                           4.167 − 0.305 − 0.197 − 0.500 − 0.200  2.965 ns   width
Sweep against one unit interval              127 × 0.025 − 4.167                    −0.992 ns  short of one bit
Least margin after training, either side     0.478 − 0.200 drift                    0.278 ns   closes
Eye against the least that training centres  2.965 − 1.792                          1.173 ns   closes
Tap step against the least that closes       25 − 16 ps                             9 ps       closes
Whole bits of skew                           2 of 150 frame positions searched      148 bits   closes
Clock pulse width at the IDDRX1F             4.167 − 0.200 − 2.000                  1.967 ns   closes
===========================================  =====================================  =========  ================

With a 25 ps step the sweep is shorter than one unit interval. At some data
phases the closed part of the eye then lies inside the sweep and the widest
run that training sees is cut short by an end of the sweep, so the lane is
centred in the part of the eye that it saw. That is why the least margin is
well under half the eye, and why the budget closes only down to the tap
step in the table. The least eye that training still centres with the
drift margin kept is the eye that the board must deliver at the pins.
Check the tap step against the device data sheet before layout.

Sample clock and ping sync
--------------------------

===============  =========  ========  ===============================================
Port             Pin        Buffer    Cells and clock
===============  =========  ========  ===============================================
``sample_clk``   E4, D5     LVDS out  Output register (``OREG``) on ``tx_clk``, bank 7
``ping_sync``    N3, M3     LVDS out  Output register (``OREG``) on ``tx_clk``, bank 6
===============  =========  ========  ===============================================

Both pairs leave from the output registers of their I/O cells on the
51.2 MHz transmit clock. The sample clock is 16 ticks high and 16 low, and
ping sync changes on the tick edge that takes the sample clock low, so at
the board it has half a sample period of setup and of hold around the
rising edge on which the board latches it, less the skew between the pairs.
The two pairs are taken to share the cable of the lanes, with the same two
bits of skew.

Clean sampling at 16 bits needs far less jitter than any FPGA output gives,
so the image assumes that the board cleans the sample clock in the PLL that
also makes its line clock, and the budget is the jitter that this PLL
accepts at its input. Neither PLL C's output jitter nor the board's
tolerance is known yet.

.. io_budget: return-items

==================================================  ===============  ===========================================
Item                                                Value            Source
==================================================  ===============  ===========================================
Transmit tick                                       19.531 ns        ``tx_clk`` 51.2 MHz
Sample clock half period                            312.500 ns       16 ticks
Output register clock-to-out                        1.018 ns         speed 8, ``IOLOGIC`` ``OREG``
LVDS output buffer                                  0.957–0.959 ns   speed 8, ``PIO`` ``LVDS`` ``PADDO``–``PAD``
Clock tree, bank 7 against bank 6                   ±0.300 ns        *assumed*, primary net
Cable, pair against pair                            8.333 ns         *assumed*, the two bits of the lanes
Board setup, hold of ping sync                      5.000, 5.000 ns  *assumed*, partner
Sample clock jitter from PLL C, peak to peak        0.300 ns         *assumed*, in no database
Jitter the board's PLL accepts                      1.000 ns         *assumed*, partner
Jitter that 16-bit sampling at 400 kHz allows, rms  5.0 ps           derived, the board's PLL cleans the clock
==================================================  ===============  ===========================================

.. io_budget: return-results

====================================  =============================  ==========  ======
Check                                 Arithmetic                     Margin      Result
====================================  =============================  ==========  ======
Ping sync against sample clock, skew  0.600 + 0.000 + 0.002 + 8.333  8.935 ns    spread
Ping sync setup at the board          312.500 − 8.935 − 5.000        298.565 ns  closes
Ping sync hold at the board           312.500 − 8.935 − 5.000        298.565 ns  closes
Sample clock jitter                   1.000 − 0.300                  0.700 ns    closes
====================================  =============================  ==========  ======

Projector drives
----------------

======================  =======  ===================  ===================================
Port                    Pins     Buffer               Cells and clock
======================  =======  ===================  ===================================
``proj_a[0:15]``,       bank 1   LVCMOS33, 8 mA,      Output register (``OREG``) on
``proj_b[0:15]``                 slow slew            ``tx_clk``
======================  =======  ===================  ===================================

Every bridge output is registered in its I/O cell. The transmitter marks
the pin registers with ``syn_useioff`` (``rtl/tx/transmitter.sv``), and
``make test-pins`` places and routes a stand-in top level with the real
transmit domain and checks that the 32 drives, the sample clock and ping
sync are all in ``OREG`` mode (34 of 34). All 32 outputs therefore change
on one tick edge, and the skew between them comes only from the clock tree,
the output buffers, the slew rate and the board. The top-level testbench
checks tick by tick, on ideal pins, that each projector fires within one
tick of the model, so on the board the drives may differ from it by the
skew below, which must stay within one tick. The same skew comes off the
4-tick dead time between the two outputs of a bridge.

.. io_budget: projector-items

=====================================  ==============  ===============================================
Item                                   Value           Source
=====================================  ==============  ===============================================
Transmit tick                          19.531 ns       ``tx_clk`` 51.2 MHz
Output register clock-to-out           1.018 ns        speed 8, ``IOLOGIC`` ``OREG``
LVCMOS33 output buffer                 1.819–2.193 ns  speed 8, ``PIO`` ``LVCMOS33`` ``PADDO``–``PAD``
Slew rate slow, pin against pin        1.000 ns        *assumed*, in no database
Clock tree across bank 1               ±0.300 ns       *assumed*, primary net
Board traces to the bridges, mismatch  1.000 ns        *assumed*, board
=====================================  ==============  ===============================================

.. io_budget: projector-results

============================  =====================================  =========  ======
Check                         Arithmetic                             Margin     Result
============================  =====================================  =========  ======
Skew between any two outputs  0.000 + 0.374 + 1.000 + 0.600 + 1.000  2.974 ns   spread
Skew against one tick         19.531 − 2.974                         16.557 ns  closes
============================  =====================================  =========  ======

SDRAM
-----

======================================  ===========================================================
Pins                                    Cells and clock
======================================  ===========================================================
``sdram_clk``                           ODDRX1F with D0 high and D1 low, on ``sdram_pin_clk``
Command, address, ``sdram_dqm``         Output register (``OFS1P3BX``, ``OFS1P3DX``) on
                                        ``sdram_domain_clk``
``sdram_dq``                            Output and enable registers out, input register
                                        (``IFS1P3DX``) in, on ``sdram_domain_clk``
======================================  ===========================================================

``sdram_pin_clk`` lags ``sdram_clk`` by 4.75 VCO periods of PLL A. The
controller samples word 0 of a read on the edge ``READ_CAPTURE`` (4)
cycles after the READ leaves its register. The budget takes that launch
edge at the I/O registers as time zero. The SDRAM drives word 0 from tAC
after its third clock edge after the READ (CAS latency 3) until tOH after
its fourth. The command rows take the command trace 0.1 ns longer than a
fast clock trace for setup and 0.1 ns shorter than a slow one for hold.

.. io_budget: sdram-items

==================================  ===============  ===============================================
Item                                Value            Source
==================================  ===============  ===============================================
Clock period                        10.000 ns        ``sdram_domain_clk``
Pin clock lag                       7.917 ns         PLL A, 4.75 VCO periods of 1.667 ns
Output register clock-to-out        1.018 ns         speed 8, ``IOLOGIC`` ``OREG``
ODDRX1F clock-to-out                0.739–0.743 ns   speed 8, ``IOLOGIC`` ``ODDRX1F``
Output buffer, LVCMOS33             1.819–2.193 ns   speed 8, ``PIO`` ``LVCMOS33`` ``PADDO``–``PAD``
Input buffer, LVCMOS33              0.921–0.970 ns   speed 8, ``PIO`` ``LVCMOS33`` ``PAD``–``PADDI``
Input register setup, hold          0.317, 0.258 ns  speed 8, ``IOLOGIC`` ``IREG`` ``DI``
Pin clock tree against SDRAM clock  ±0.300 ns        *assumed*, primary nets
Board trace, each way               0.250–0.500 ns   *assumed*, 4 to 7.5 cm
Clock trace against command traces  ±0.100 ns        *assumed*, matched lengths
SDRAM input setup, hold             1.500, 0.800 ns  *assumed*, -7 grade
SDRAM access time at CL 3           5.400 ns         *assumed*, maximum
SDRAM output hold                   2.500 ns         *assumed*, minimum
==================================  ===============  ===============================================

.. io_budget: sdram-results

=========================================  =================================================================  ==============  ====================
Check                                      Arithmetic                                                         Margin          Result
=========================================  =================================================================  ==============  ====================
SDRAM clock edge after the pin clock       0.739 + 1.819 + 0.250 − 0.300 to 0.743 + 2.193 + 0.500 + 0.300     2.508–3.736 ns  arrival
Command at the SDRAM, hold and setup case  1.018 + 1.819 + 0.400, 1.018 + 2.193 + 0.350                       3.237–3.561 ns  arrival
Command and write data setup               7.917 + 2.508 − 3.561 − 1.500                                      5.364 ns        closes
Command and write data hold                10.000 + 3.237 − 7.917 − 3.736 − 0.800                             0.784 ns        closes
Read data setup                            40.000 − (7.917 + 3.736 + 20.000 + 5.400 + 0.500 + 0.970 + 0.317)  1.160 ns        closes
Read data hold                             7.917 + 2.508 + 30.000 + 2.500 + 0.250 + 0.921 − 0.258 − 40.000    3.838 ns        closes
Read data hold, zero delay                 7.917 + 30.000 + 2.500 − 40.000                                    0.417 ns        closes in simulation
Command hold, zero delay                   10.000 − 7.917 − 0.800                                             1.283 ns        closes in simulation
Lag that balances the board margins        6.390 ns lag                                                       2.311 ns        at that lag
=========================================  =================================================================  ==============  ====================

The two zero-delay rows are what the top-level testbench sees with ideal
pins and board. The phase was chosen as the smallest step that keeps the
zero-delay read hold above 0.4 ns, because every further step (one eighth
of a VCO period, 0.208 ns) takes as much from the command hold and the
read setup of the board. With the board alone, the lag in the last row
would balance the margins. Move the phase there once the top-level
testbench models the pin and board delays. The tightest board figures are
the command hold and the read setup, so recheck both first when you have
the routed board. Every 0.1 ns of trace beyond the assumed 0.5 ns each way
takes 0.2 ns from the read setup.

RGMII
-----

=====================================  ======  ======================================================
Port                                   Pin     Cells and clock
=====================================  ======  ======================================================
``rgmii_rxc``                          A10     PCLKT0_1 straight onto the primary clock network, the
                                               eth_rx domain
``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``   bank 0  DELAYF, built-in word 39, then IDDRX1F on ``rgmii_rxc``
``rgmii_txd[3:0]``, ``rgmii_tx_ctl``   bank 0  ODDRX1F on ``eth_tx_clk``
``rgmii_txc``                          D9      ODDRX1F with D0 high and D1 low, on ``eth_txc_clk``
=====================================  ======  ======================================================

The PHY must be strapped with its receive clock delay on and its transmit
clock delay off.

Receive
~~~~~~~

The PHY delays ``rgmii_rxc`` internally, so its edges arrive in the middle
of the data eye. The clock and the data pass through the same input
buffers, but the clock then crosses the primary clock network to the
IDDRX1F cells while the data goes straight into them. That difference, Δ,
adds to the setup margin and takes from the hold margin. A DELAYF in front
of each of the five IDDRX1F cells delays the data by its word, which is the
built-in 39 at configuration and can be stepped from the host (interface
specification, "RGMII receive delay"). The sampling point moves back
towards the middle of the eye, so both margins close over a range of Δ
instead of only below the hold margin. The budget below is that of the
built-in word. The timing
database holds no clock network delays, and nextpnr's delay model does not
give Δ either. ``scripts/clock_delays.py`` loads a routed design back into
nextpnr and adds up nextpnr's route delay from each clock pad to the clock
of every I/O register, and from each data pad to its register. You run it
after ``make pnr`` as::

   CLOCK_DELAYS=build/flow/seed3/clock_delays.json nextpnr-ecp5 --85k \
     --package CABGA381 --speed 8 --json build/flow/seed3/routed.json \
     --lpf constraints/sonar.lpf --run scripts/clock_delays.py

On run 19, seed 3, it gives the figures below, which are nextpnr's delay
model of that run and not silicon figures.

==========================================  ================  ================
Path in nextpnr's model, run 19, seed 3     ``rgmii_rxc``     ``link_clk``
==========================================  ================  ================
Clock pad to its DCCA                       250 ps, 5 pips    250 ps, 5 pips
DCCA, and global net to the I/O registers   0 ps              0 ps
Data pad to the IDDRX1F                     50 ps, 1 pip      150 ps, 3 pips
Clock less data                             200 ps            100 ps
==========================================  ================  ================

The global net counts nothing because the router binds the row wires of
the clock network without a pip, so nextpnr's sum stops short of the DCCA
and gives 0 ps at every one of the 60,841 loads of the ten global nets.
The DCCA and the input delays have no delay in the model, and every pip on
these paths counts a flat 50 ps, whether it stays in one tile or carries
the pad's clock into the central clock multiplexer. The 200 ps left are
therefore four pips counted, not an estimate of Δ, so the budget gives the
range of Δ over which it closes, and Δ must be taken from the device data
sheet or the board.

.. io_budget: rgmii-rx-items

======================================  ==================  =============================================================
Item                                    Value               Source
======================================  ==================  =============================================================
Data valid around RXC at the PHY pins   1.200 ns each side  *assumed*, PHY with delay
Board skew of RXD against RXC           ±0.100 ns           *assumed*, board
IDDRX1F setup, hold                     0.305, 0.197 ns     speed 8, ``IOLOGIC`` ``IDDRX1F`` ``DI``
IDDRX1F clock pulse width               2.000 ns            speed 8, ``IOLOGIC`` ``IDDRX1F``
LVCMOS25 input buffer, clock and data   0.826–0.876 ns      speed 8, ``PIO`` ``LVCMOS25`` ``PAD``–``PADDI``
RXC half period, duty error             4.000, 0.800 ns     *assumed*, 45 to 55 %
DELAYF built-in word on RXD and RX_CTL  39 taps             ``RX_DELAY_TAPS``, ``host_pkg``, nextpnr's SCLK_CENTERED word
DELAYF tap step                         0.025 ns            *assumed*, in neither database
DELAYF tap step, least to greatest      0.020–0.030 ns      *assumed*, ±20 %
Clock network less data path, Δ         not known           in no database, zero in nextpnr's model
======================================  ==================  =============================================================

.. io_budget: rgmii-rx-results

===================================  ===========================================  =============  ===============================
Check                                Arithmetic                                   Margin         Result
===================================  ===========================================  =============  ===============================
Input delay                          39 × 0.025                                   0.975 ns       delay
Setup at the IDDRX1F                 1.200 − 0.100 − 0.305 − 0.975 + Δ            −0.180 ns + Δ  lower bound of Δ
Hold at the IDDRX1F                  1.200 − 0.100 − 0.197 + 0.975 − Δ            1.878 ns − Δ   upper bound of Δ
Setup and hold together              0.180 < Δ < 1.878                            1.698 ns of Δ  closes for 0.180 < Δ < 1.878 ns
The same, any step from 20 to 30 ps  39 × 0.030 − 0.795 < Δ < 39 × 0.020 + 0.903  1.308 ns of Δ  closes for 0.375 < Δ < 1.683 ns
RXC pulse width at the IDDRX1F       4.000 − 0.800 − 2.000                        1.200 ns       closes
===================================  ===========================================  =============  ===============================

The setup and hold margins add up to 1.698 ns whatever the delay and Δ
are, so the delay only chooses where that window of Δ lies. Without it the
window ran from 0 to 0.903 ns. With 39 taps it runs from 0.180 to 1.878 ns,
and from 0.375 to 1.683 ns for any tap step from 20 to 30 ps. The lower
end is below the 200 ps that nextpnr's model of run 19 already counts
between the clock pad and the DCCA, before any of the global network.

The built-in word is 39 because that is the word that nextpnr's packer
writes for the fixed mode ``SCLK_CENTERED``, the vendor's mode for data
centred on a clock that comes in on a primary clock pin. A small design with a DELAYG
on each of these pins, packed by nextpnr 0.11.1 in each fixed mode with
the textual configuration read back, gives these words.

=====================  ==================  ======================
``DEL_MODE``           Word in the config  Delay at 25 ps a tap
=====================  ==================  ======================
``USER_DEFINED``       ``DEL_VALUE``       ``DEL_VALUE`` × 25 ps
``SCLK_CENTERED``      39 (``0100111``)    0.975 ns
``SCLK_ALIGNED``       50 (``0110010``)    1.250 ns
``SCLK_ZEROHOLD``      59 (``0111011``)    1.475 ns
=====================  ==================  ======================

The cell is written with ``DEL_MODE`` ``USER_DEFINED`` and ``DEL_VALUE``
39, because a fixed mode is lost in this flow. Synthesis writes the default
``DEL_VALUE`` of 0 into the netlist, and nextpnr lets a numeric
``DEL_VALUE`` override the word of the mode, so ``SCLK_CENTERED`` packs as
0 taps without a warning. The ECP5 simulation models of DELAYG and DELAYF
refuse a fixed mode for the same reason. Their tap step is 25 ps unless a
build sets ``ECP5_DELAY_TAP_PS`` or an instance sets ``TAP_PS``.

The built-in word is ``RX_DELAY_TAPS`` in ``rtl/host/host_pkg.sv``, and the
script reads it there. It stops with an error unless every receive input
has a ``USER_DEFINED`` DELAYF of that word feeding its IDDRX1F, and the word
fits the seven bits of ``DEL_VALUE``. The DELAYF is packed into the
SIOLOGIC of its pin, which carries ``DELAY.DEL_VALUE`` as the word and
takes ``LOADN``, ``MOVE`` and ``DIRECTION`` from the fabric, and the
textual configuration sets ``IOLOGICA.DELAY.DEL_VALUE`` or
``IOLOGICB.DELAY.DEL_VALUE`` to ``0100111`` and ``LOADNMUX`` to ``LOADN``
in the pin's PICT tile. nextpnr packs a DELAYG the same way but ties its
three control inputs to its constant net, which holds ``LOADN`` low, so the
two differ in the routed netlist only by what drives those inputs.
``scripts/check_rgmii_delay.py`` therefore passes an input only when
flip-flops drive all three, the five cells share one set of them, and the
word is the built-in word. ``make pnr`` runs it on every routed run. It
fails on the synthesized and the routed netlist of a probe with DELAYG
cells, and on a netlist whose word is 40 (``make test-flowcheck``).

The delay of a tap is not in the database, so the 25 ps of the link
budget is assumed here too. The bench procedure below measures the window
on the board in taps, which gives Δ and a figure for the step, and sets
the built-in word of the next build.

Bench procedure
~~~~~~~~~~~~~~~

Run this procedure on every new board revision, with the PHY strapped and
the cables as in service. You need a host on the link that can send ICMP
echo requests and the commands of the interface specification. Every
trial ends by itself, so a word outside the window costs you only its
time-out, and the port is back at the working word before you send the
next command.

#. Open a session and read ``RX_DELAY``. It should read 0x00022727 on a
   fresh image: working word 39, the cells at 39 and settled.
#. For a trial word ``W``, write ``RX_DELAY_TRIAL`` with ``W`` and a
   time-out of 5,000 ms (``0x13880000 | W``). Wait 1 ms, then send a burst
   of 1,000 echo requests of 1,000 bytes, for example
   ``ping -c 1000 -i 0.002 -s 1000 192.168.1.50``, and count the replies.
   After the time-out, read ``TRIAL_GOOD`` and ``TRIAL_BAD``. The word is
   clean when all 1,000 replies came back, ``TRIAL_BAD`` is 0 and
   ``TRIAL_GOOD`` is at least 1,000.
#. Step ``W`` up from the working word, 4 taps at a time, until a word is
   not clean, and then back down one tap at a time to the last clean word.
   That word is the upper edge ``W_high``. Find the lower edge ``W_low``
   the same way below the working word.
#. Take the middle ``W_mid``, (``W_low`` + ``W_high``) / 2 rounded to a whole
   tap. Run a trial at ``W_mid`` with its burst, and while it still runs
   write ``RX_DELAY_CONFIRM`` with ``W_mid``. ``RX_DELAY`` then reads
   ``W_mid`` in bits 6:0 and in bits 14:8, with bit 16 clear. The port
   keeps this word until the next power cycle or core reset.
#. Work out the tap step and Δ from the edges, as below, and record both
   with the board revision.
#. Set ``RX_DELAY_TAPS`` in ``rtl/host/host_pkg.sv`` to ``W_mid`` for the
   next build. Set ``TAP_STEP`` in ``scripts/io_budget.py`` to the step that
   you measured, run the script and paste its tables here. ``make pnr``
   then checks the new word on all five inputs.

The budget gives the arithmetic. A word ``W`` samples cleanly while setup
and hold both close, which with the figures of the tables is

   (Δ − 0.903 ns) / s ≤ W ≤ (Δ + 0.795 ns) / s

for a tap step ``s``. The distance between the edges is the width of the
clean window in taps, and the window is 1.698 ns wide whatever Δ is, so

   s = 1.698 ns / (``W_high`` − ``W_low``)

and

   Δ = s × (``W_low`` + ``W_high``) / 2 + 0.054 ns.

At the assumed 25 ps the window is 68 taps wide, and at 20 and 30 ps it is
85 and 57 taps wide. Each edge is found to within one tap, so the step is
known to about 3 % and Δ to about one step. The step is only as good as
the 1.698 ns, which rests on the PHY's assumed data valid time of 1.2 ns
on each side of ``rgmii_rxc``. If the device data sheet gives the step,
use it in the formula for Δ, and the edges then measure the PHY's real
window instead. An edge that lies outside 0 to 127 cannot be found, and
then only the other edge and a step from the data sheet give Δ.

Transmit
~~~~~~~~

Data and ``TX_CTL`` leave from ODDRX1F cells on ``eth_tx_clk``, and
``rgmii_txc`` from an ODDRX1F on ``eth_txc_clk``, which PLL B makes one VCO
period (90 degrees) late, so the PHY sees each clock edge in the middle of
its nibble. Both paths go through the same cells, so only the spread of
those cells counts against the lag.

.. io_budget: rgmii-tx-items

=====================================  ===============  ===============================================
Item                                   Value            Source
=====================================  ===============  ===============================================
TXC lag, one VCO period of PLL B       2.000 ns         PLL B, ``CLKOS`` against ``CLKOP``
ODDRX1F clock-to-out                   0.739–0.743 ns   speed 8, ``IOLOGIC`` ``ODDRX1F``
Output buffer, LVCMOS25                1.736–1.766 ns   speed 8, ``PIO`` ``LVCMOS25`` ``PADDO``–``PAD``
Clock tree, TXC net against data net   ±0.300 ns        *assumed*, primary nets
PLL phase error of the lagging output  ±0.100 ns        *assumed*
Board skew                             ±0.100 ns        *assumed*, board
PHY setup, hold without its delay      1.000, 1.000 ns  *assumed*, PHY
=====================================  ===============  ===============================================

.. io_budget: rgmii-tx-results

================  =============================================  ========  ======
Check             Arithmetic                                     Margin    Result
================  =============================================  ========  ======
Setup at the PHY  2.000 − 0.034 − 0.300 − 0.100 − 0.100 − 1.000  0.466 ns  closes
Hold at the PHY   2.000 − 0.034 − 0.300 − 0.100 − 0.100 − 1.000  0.466 ns  closes
================  =============================================  ========  ======

PHY management and reset
------------------------

=================  ======  ===============================  ====================================
Port               Pin     Buffer                           Driven by
=================  ======  ===============================  ====================================
``mdc``            E8      LVCMOS25, 4 mA, slow             Constant low
``mdio``           D8      LVCMOS25, 4 mA, slow, pull-up    Released (output enable low)
``phy_reset_n``    C6      LVCMOS25, 4 mA, slow             Fabric flip-flop, core domain
=================  ======  ===============================  ====================================

The management interface is idle, so ``mdc`` and ``mdio`` are not timed.
``phy_reset_n`` is low from configuration until ``PHY_RESET_CYCLES`` core
cycles after the core reset is first released, and it has no timing to a
clock. Its budget is the length of the pulse, counted with the board
oscillator at its fast end. The count alone gives 0.47 µs less than an
assumed 10 ms, so the pulse meets it only with the lock time of PLL A in
front of the count. The board must also hold the PHY in reset while the
device configures, with a pull-down on ``phy_reset_n``.

.. io_budget: phy-items

=================================  ====================  ===================================
Item                               Value                 Source
=================================  ====================  ===================================
Hold count after the core reset    1,200,000 + 4 cycles  ``PHY_RESET_CYCLES``, ``host_port``
Core clock, fast end               120 MHz + 50 ppm      oscillator tolerance
PLL A lock and core reset release  0.010 ms at least     *assumed*, in no database
PHY reset pulse needed             10 ms                 *assumed*, PHY
MDC, MDIO                          held low, released    not timed
=================================  ====================  ===================================

.. io_budget: phy-results

===========  =======================  =======  ======
Check        Arithmetic               Margin   Result
===========  =======================  =======  ======
Reset pulse  9.99953 + 0.010 − 10 ms  9.53 µs  closes
===========  =======================  =======  ======

What the budgets leave out
--------------------------

The database gives no delay of the primary clock network, so every budget
that compares two clock nets takes an assumed ±0.3 ns between them, and
the RGMII receive budget closes only over a range of it. It gives one figure for every slew
rate and drive strength, so the slow-slew projector outputs carry an
assumed spread. Signal integrity, crosstalk and the PCB are not modelled,
and no budget has been checked against a routed board or a measurement.
