Timing sign-off
===============

Timing of the image is judged by the static timing analysis that
nextpnr-ecp5 0.11.1 runs after routing. ``make pnr SEED=n`` places and
routes the synthesized netlist without any option that lets a failing run
pass, and ``scripts/report_pnr.py`` then reads the log and ``report.json``
of the run and gives one verdict per check. ``make pnr-seeds`` routes four
seeds side by side and ends with one table of every clock of every seed
(``scripts/seed_table.py``). The clock targets are those of the clock and
reset plan.

Sign-off runs
-------------

=========================  =====================================================
Command                    What it does
=========================  =====================================================
``make pnr SEED=n``        Routes seed ``n`` into ``build/flow/seedn``, judges
                           every clock, hold and the routing, and writes the
                           configuration for the bitstream
``make pnr-seeds``         Seeds 1, 2, 3 and 4 side by side, then the seed table
``DSP_PLAN=0``             Leaves out ``constraints/dsp_plan.py``, which binds
                           the beam engines' multipliers before placement
``make flow-report``       Judges the run of ``SEED`` again without placing or
                           routing it
``make pack``              Packs ``build/flow/seedn/sonar_top.bit`` from the
                           judged run of ``SEED`` (3 by default)
``make release``           Every full-size part side by side, ``make pack`` and
                           the routed crossings after ``make pnr-seeds``, with
                           one table in ``build/release/summary.txt``
``make test-flowcheck``    Checks of the report, the seed table, the pack gate,
                           the test runner and the flow options, and small
                           designs through nextpnr
=========================  =====================================================

The ``pnr`` recipe removes the results of the previous run first, its
configuration and bitstream too, records ``nextpnr-ecp5 --version`` in
``version.txt`` and the exit status in ``nextpnr.status``, and runs the
report even when nextpnr stops on a timing failure. A run passes only when
every check below passes. No make file or script of the flow passes
``--timing-allow-fail`` or ``--lpf-allow-unconstrained`` to nextpnr, and
``make test-flowcheck`` fails if one does.

=====================================  ==========================================
Check                                  Fails when
=====================================  ==========================================
Exit status                            nextpnr exited non-zero or the status was
                                       not recorded
Complete run                           the log lacks ``Program finished
                                       normally``, lacks the post-route section
                                       (after ``Routing complete``), or holds
                                       any other ``ERROR`` line
Every domain timed                     a domain has no figure in ``report.json``
                                       or no post-route critical path and
                                       ``Max frequency`` line in the log
Constraints                            a clock has no ``constraining clock
                                       net`` line, or its constraint differs
                                       from the clock plan
Unexpected clocks                      ``report.json`` times a clock outside the
                                       six domains and the four side clocks
                                       (``sdram_pin_clk``, ``eth_txc_clk``,
                                       ``osc_25m``, ``tcxo_12m8``)
Related clocks                         the log has a ``Clock to clock delay``
                                       line (see below)
Fmax                                   a domain is below its constraint, or the
                                       log and ``report.json`` disagree
Hold                                   the log reports violations, or the hold
                                       check is not established for the run
Routing                                a net with a driver and loads is unrouted,
                                       or a global buffer has no global line
                                       (``scripts/check_routed.py``)
RGMII receive delay                    ``rgmii_rxd[3:0]`` or ``rgmii_rx_ctl``
                                       reaches its IDDRX1F through no delay or
                                       more than one, through a delay that is
                                       not a DELAYF driven by flip-flops, or
                                       with a word other than the built-in one
                                       (``scripts/check_rgmii_delay.py``)
Configuration                          ``sonar_top.config`` is missing or older
                                       than the start of the run
Netlist                                ``build/flow/sonar_top.json`` is missing
                                       or newer than the start of the run
=====================================  ==========================================

The expected RGMII receive delay is the built-in word ``RX_DELAY_TAPS``
of ``rtl/host/host_pkg.sv``, 39 taps, which ``scripts/check_rgmii_delay.py``
reads there as ``EXPECTED`` (``DEL_VALUE=39``). Every receive input must
reach its IDDRX1F through a DELAYF whose ``LOADN``, ``MOVE`` and
``DIRECTION`` are driven by flip-flops, the same ones for all five inputs.
nextpnr packs a DELAYG or DELAYF into the I/O logic of the pin and keeps
its delay word, and ties the three control inputs of a DELAYG to its
constant net, so the drivers of those inputs tell the two apart. For other
netlists the script takes a fixed mode instead of a word
(``--expected DEL_MODE=SCLK_ZEROHOLD``), compared as the tap count that
nextpnr's packer writes for it (59 for ``SCLK_ZEROHOLD``), and any delay
cell (``--cell any``). The check also reads a netlist of Yosys, where the
delay is still a cell of its own.

The report writes its verdicts to ``summary.json`` in the run folder:
``verdict`` (``pass`` or ``fail``), the list of ``failures``, the routing
check in ``routed_check``, the SHA-256 digest of the configuration, the
log, ``report.json`` and ``routed.json``, and that of the synthesized
netlist in ``netlist``.

The seed table passes when all four seeds are reported, the committed seed
(``SEED``, 3) meets every clock and hold, and at least one of the other
three does. A seed that crashes or never routes keeps its row, with its
first failure. The committed seed is 3 because it is the seed on which the
netlist of commit df18a0c met every clock and hold with the multiplier plan
(run 18, ``runs/pnr_13``); on the netlist of commit 314c613 it meets again,
with seeds 2 and 4 (run 19, ``runs/pnr_14``), and on the netlist of commit
8ad2077 with the stave buffers bound it meets with seeds 1 and 4 (run 22,
``runs/pnr_15``), and on the netlist of commit 64c3232, release 2.0, with
seeds 2 and 4 (``runs/release_3``). ``make pnr`` stops a seed
after ``PNR_TIME_LIMIT`` seconds (5,400 by default), and the table then
gives the seed no result and fails its check that every seed is reported.

``make pack`` never places or routes. It packs the configuration that
``make pnr`` wrote for seed ``SEED`` with ``ecppack``, and only after the
gate of ``scripts/report_pnr.py --judged`` passes. The gate fails when
``summary.json`` is missing, was written by an older report or records a
failure, when any of the four sealed files has changed since the run was
judged, when the synthesized netlist is no longer the one that the run
placed, when the log and reports fail when judged again (so a summary
edited by hand does not pass), or when the configuration is older than the
start of the run. After ``ecppack`` the gate runs again and also checks
that the bitstream is newer than the configuration. The bitstream stays in
the build folder.

How nextpnr checks hold
-----------------------

The analysis is in ``common/kernel/timing.cc``. ``timing_analysis()`` builds
a ``TimingAnalyser`` with ``setup_only`` cleared and ``with_clock_skew``
set, so ``walk_forward()`` carries the least arrival time beside the
greatest, and ``walk_backward()`` adds the hold time of each endpoint to
its required time. Both include the routed delay of the clock net to the
launching and capturing cell. ``get_min_delay_violations()`` then visits
every endpoint of class ``TMG_REGISTER_INPUT`` and computes the hold slack
for each launching domain that is the capturing domain itself or a clock
related to it. A slack of zero or less is a violation.

The check runs in every full analysis, but its paths are printed only by
the analysis after routing (``router1`` in ``common/route/router1.cc`` asks
for the critical paths). ``log_crit_paths()`` in
``common/kernel/timing_log.cc`` prints, only when there is at least one
violation::

   Info: 2 Hold/min time violations (showing 10 worst paths):
   ERROR: Hold/min time violation for clock 'posedge core_clk':

Without ``--timing-allow-fail`` each of the ten printed paths is a
non-fatal error, so nextpnr finishes, writes its outputs and exits with
status 1. ``report.json`` carries no hold figure (``writeJsonReport()`` in
``common/kernel/report.cc``). A clean run therefore prints nothing about
hold, and the report counts hold as checked only when the run used a
release whose analysis is known to include the check (0.11.1) and the log
has the post-route critical path of every domain. ``make test-flowcheck``
routes a small design with a violation (``tests/cases/flow_hold_probe.sv``)
and fails if the installed nextpnr does not report it and exit non-zero.

Hold data of the ECP5 cells
---------------------------

``Arch::getPortTimingClass()`` in ``ecp5/arch.cc`` decides which ports are
clocked endpoints, and ``Arch::getPortClockingInfo()`` gives their setup
and hold times. Most come from the speed-grade database of Project Trellis
(``timing/ECP5/speed_8/cells.json``), which ``ecp5/trellis_import.py``
takes into the chip database with the fast and slow figures of each entry.
Interconnect delays come from the same database (``interconnect.json``),
and the least of them are used for hold.

======================  ==============================  ======================  ====================
Cell                    Endpoints (clock)               Source                  Hold, speed grade 8
======================  ==============================  ======================  ====================
``TRELLIS_FF``          DI, M used as data, CE, LSR     ``SLOGICB``             DI and M 0.232 ns,
                        (CLK)                                                   CE 0.116 ns, LSR 0
``TRELLIS_COMB`` as     WD, WAD, WRE (WCK)              ``SDPRAME``             up to 0.278 ns
distributed RAM
``DP16KD``              every data, address and         ``DP16KD`` entry of     WEB 0.323 ns,
                        control input (CLKA or CLKB,    its ``REGMODE``         CSB 0.297 ns,
                        read side on CLKB in pseudo                             DIB 0.197 ns
                        dual-port mode)
``MULT18X18D`` with     A, B, SIGNEDA, SIGNEDB, CE,     ``MULT18X18D`` entry    A and B 0.032 ns,
registers               RST (CLK0)                      of its register         SIGNED 0.147 ns
                                                        settings
``IOLOGIC``,            data inputs (CLK)               fixed in                0
``SIOLOGIC``                                            ``ecp5/arch.cc``
======================  ==============================  ======================  ====================

nextpnr treats every clocked multiplier port as clocked by CLK0. The 125
registered multipliers of the image use CLK0 for their inputs and output,
so this holds. The I/O registers get a fixed setup of 0.1 ns, hold of 0 and
clock-to-output of 0.5 ns, not the database figures (the database gives
the ``IDDRX1F`` data input a hold of 0.197 ns).

What the hold check does not cover
----------------------------------

These paths have no hold check, and each is covered elsewhere or absent
from the image.

=========================================  ============================================
Path                                       Why, and what covers it
=========================================  ============================================
Pins (``TRELLIS_IO``)                      Pads are asynchronous start and end points.
                                           Every external interface has its budget in
                                           `Input and output timing <io_timing.rst>`__
Crossings between domains                  Every domain is asynchronous to every other,
                                           and nextpnr checks hold only within a domain
                                           or between related clocks. Crossings are
                                           synchronized and bounded by ``make crossings``
I/O registers (``IDDRX1F``, ``ODDRX1F``)   Hold fixed at zero instead of the database
                                           figure
``MULT18X18D`` without registers (6)       Combinational; the flip-flops around them
                                           carry the check
``ALU54B``, ``EHXPLLL``                    No timing class (``TMG_IGNORE``). The image
                                           uses no ALU54B, and PLL phase is not part of
                                           the analysis
Same clock, opposite edges                 Launch and capture domains differ and are not
                                           related, so the pair is skipped. The netlist
                                           has no inverted clock on any flip-flop or RAM
=========================================  ============================================

Clocks that nextpnr relates through logic (one net driving both through
combinational cells) are checked with the clock-to-clock delay of the
wrong sign. On the hold probe, the path from the early clock to the late
one (a real race) passed, while the reverse path was reported as a
violation. A pair of related clocks without paths of their own also stops
nextpnr with an exception. The image derives no clock through logic, and
the report fails any run whose log has a ``Clock to clock delay`` line.

Block RAM and multiplier sites
------------------------------

The LFE5U-85F has logic tiles in columns 2 to 124 and rows 2 to 93, as
nextpnr numbers them. The sites below were listed from ``ctx.getBels()`` in
a ``--pre-place`` script. Block RAM and multipliers sit in whole rows, 52
sites to a row.

===============  ===============  ===================================================
Site             Rows (y)         Columns (x)
===============  ===============  ===================================================
``DP16KD``       22, 46, 70, 82   4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33,
                                  35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 60, 62,
                                  64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93,
                                  96, 98, 100, 102, 105, 107, 109, 111, 114, 116,
                                  118, 120
``MULT18X18D``   10, 34, 58       4-5, 8-9, 13-14, 17-18, 22-23, 26-27, 31-32, 35-36,
                                  40-41, 44-45, 49-50, 53-54, 58-59, 62-63, 69-70,
                                  73-74, 78-79, 82-83, 87-88, 91-92, 96-97, 100-101,
                                  105-106, 109-110, 114-115, 118-119
``ALU54B``       10, 34, 58       26 columns from 7 to 121
``EHXPLLL``      4, 94            1 and 125 in row 4, 2 and 124 in row 94
===============  ===============  ===================================================

There are no multipliers below row 58, so a unit that needs more than two
rows of multipliers (the beam path uses 112 of the 156) spans the upper
two thirds of the device.

Multiplier plan
---------------

``constraints/dsp_plan.py`` binds the 112 multipliers of the sixteen beam
engines and their 32 stave buffer copies to sites before placement and
leaves every other cell to the placer. Each engine gets seven neighbouring
sites of one multiplier row, in pipeline order from left to right
(interpolator I and Q, the three Gauss products, the two weights). Engines
0 to 5 take row 58, engines 6 to 10 row 34 running back, and engines 11 to
15 row 10, each row's engines centred in it, so the chain turns at the row
ends. Without it the static placer spreads the
multipliers of one engine over all three rows, every engine pipeline
crosses the die, and router2 stops converging on most seeds (runs 17 and
18, ``runs/pnr_13``). The script stops nextpnr when the device has fewer
rows or sites than the plan needs, or when an engine multiplier is missing
from the netlist.

Both stave buffer copies of each engine take the two block RAM sites
nearest its interpolator multipliers, in the next block RAM row below its
multiplier row (rows 22, 46 and 70 for multiplier rows 10, 34 and 58), so
each block RAM row holds the buffers of one engine row. Left to the placer,
the block RAM legalisation put the buffers of some engines 40 to 70
columns from their interpolator, and the buffer buses of those engines
filled row 46 until router2 stopped converging (runs 19 and 20,
``runs/pnr_15``). The script also stops nextpnr when a multiplier row has
no block RAM row below it or that row has too few free sites.

Floorplan
---------

The image is placed by nextpnr's static placer with no region constraints.
The multiplier plan above binds the 112 engine multipliers and the 32 stave
buffer copies before placement, the pin file fixes the I/O cells, and every
other cell, the other block RAMs included, is left to the placer. ``make
pnr`` writes a picture of the placement of each run (``placement.png``, one
block per tile, drawn by ``scripts/placement_png.py`` from ``routed.json``)
coloured by the top-level instance of each cell. The picture of the release
2.0 run, seed 3 (the committed seed) on the netlist of commit 64c3232, is
kept as ``runs/release_3/placement.png``; that of release 1.0, seed 3 of
run 22 (commit de84e76), as ``runs/pnr_15/placement.png``. The two place
every unit in the same regions.

.. figure:: ../runs/release_3/placement.png

   Placement of seed 3, release 2.0 run (``runs/release_3``)

===========  =========================================================  ===========================
Colour       Instances                                                  Unit
===========  =========================================================  ===========================
Red          ``beams``                                                  Beam path
Blue         ``link``                                                   Stave link receivers
Cyan         ``ddc``, ``interpolator``, ``pings``                       Down-converter, half-band
                                                                        interpolator, ping tracker
Green        ``host``, ``registers``                                    Ethernet port, register file
Orange       ``memory``, ``arbiter``                                    SDRAM controller and arbiter
Dark orange  ``table_check``                                            Delay table checker
Purple       ``detect``, ``fans``, ``merger``, ``snapshots``            Detector, fan writer, sector
                                                                        merger, snapshots
Grey         ``transmit``                                               Transmit domain
Black        ``clocks``                                                 PLLs, clock and reset
                                                                        buffers
Pale olive   any other name                                             Cells that synthesis named
                                                                        outside a top-level
                                                                        instance
===========  =========================================================  ===========================

The placer puts the link receivers against the left edge beside the LVDS
banks, with the stave path above and beside them. The beam path takes the
middle of the die over the three multiplier rows (rows 12 to 71 hold 80 %
of its cells). The host port and register file sit in the upper half of
the centre. The SDRAM controller and arbiter lie at the right edge beside
the SDRAM pins, with the detector, fan writer, merger and snapshots next to
them, and the table checker lies along the bottom, right of the centre. The
transmit cells are spread over the upper half. A region floorplan was
proposed before the multiplier plan, but the static placer stayed in strict
legalisation for over 40 minutes on it and never placed the full design, so
it was dropped.

Out-of-context unit timing
--------------------------

These figures come from ``make ooc-link ooc-host ooc-tx`` on the RTL of
commit 9555109, before the timing rounds, with the static placer, each unit
alone with its clocks routed in fabric, and were tabulated by
``scripts/timing_table.py``. The specification's Timing table gives every
unit on the RTL of this release. No unit reported a hold
violation.

=========  ===========  ==========  ==========  ===============================================  =====  =======
Unit       Clock        Fmax (MHz)  Target      Worst path                                       Logic  Routing
=========  ===========  ==========  ==========  ===============================================  =====  =======
link       core_clk     178.3       160         lane FIFO read level to the aligner's beat       2.23   3.38
                                                (``async_fifo`` to ``lane_aligner``, carry
                                                chain)
link       link_clk     181.4       160         capture bit to lane lock (``link_lane``)         1.48   4.04
tx         tx_clk       163.6       70          ``sequencer.shadow_pulse_cycles`` to             2.41   3.70
                                                ``limiter.armed`` (carry compare)
host       core_clk     170.2       160         ``reg_valid`` to ``commands.header``             1.79   4.09
host       eth_rx_clk   197.6       166         receive DDR stand-in to ``receiver.word_data``   1.60   3.46
host       eth_tx_clk   179.5       166         ``transmitter.state`` to itself                  1.67   3.90
host       sdram_clk    141.9       133         ``burst_stage.give`` to itself                   2.96   4.09
registers  clk          167.3       160         ``table_memory`` block RAM read to               4.44   1.53
                                                ``merge_weight_data``
=========  ===========  ==========  ==========  ===============================================  =====  =======
