Interfaces of the sonar head image
==================================

This document says what you see at the pins, in the registers and on the
network of the sonar head image. It is the reference for host software, for
the acquisition board and for every test. Numbers are little-endian inside
the SDRAM and big-endian (network order) in every UDP payload. Bit 0 is the
least significant bit.

Acquisition-board link
----------------------

.. note::

   The acquisition board is new and its link is not yet documented by its
   designers. This section is the board interface that the image assumes.

The board samples every stave on the rising edge of the sample clock
(1.6 MHz) and sends eight staves on each of eight LVDS lanes. Lane ``L``
carries staves ``8L`` to ``8L+7``. The board forwards a 120 MHz clock,
frequency-locked to the sample clock (75 times it), and sends two bits per
link clock cycle, one on each edge. The phase of the forwarded clock against
the data is unknown and each lane may be skewed by up to two bit periods
(8.3 ns), so the image trains every lane on its own.

Every lane sends one 150-bit frame per sample period (625 ns), most
significant bit first. All lanes send the frames of the same sample at the
same time, within the skew.

============  =====  ===========================================================
Bits          Width  Field
============  =====  ===========================================================
149:142       8      Sync word, ``0xB8``
141           1      Ping mark: this frame holds the sample taken on the marked
                     sample clock edge
140:137       4      Ping number echo: bits 3:0 of the number received on ping
                     sync, valid when the ping mark is set, zero otherwise
136           1      Lane status: 1 when the board's converters for this lane
                     are good
135:8         128    Stave samples, stave ``8L`` in bits 135:120 down to stave
                     ``8L+7`` in bits 23:8, 16-bit two's complement
7:0           8      CRC-8 over bits 141:8 (polynomial ``x^8+x^2+x+1``, initial
                     value zero, no final inversion, bits taken in transmit
                     order)
============  =====  ===========================================================

The sample clock, and with it the line rate, keeps the tolerance of the
transmit TCXO (±50 ppm assumed). The board sends frames as soon as its line
clock runs, with zero samples until its converters start. It never stops
sending frames while it is powered, so a missing frame is a lost link.

Ping sync code
~~~~~~~~~~~~~~

The ping sync pair is low while no ping starts. It changes only on the
falling edge of the sample clock, half a sample period before the rising
edge on which the board latches it, so the board always sees a settled level.
For ping ``p`` the image sends, on seven consecutive sample clock rising
edges ``E-6`` to ``E0``:

========  ======  ===================================================
Edge      Level   Meaning
========  ======  ===================================================
E-6       1       Start bit
E-5..E-2  d0..d3  Bits 0 to 3 of the ping number, least significant
                  first
E-1       0       Guard bit
E0        1       Mark: the sample taken on E0 is sample 0 of the ping
========  ======  ===================================================

After ``E0`` the line returns low for at least eight edges. The board sets
the ping mark in the frames of sample ``E0`` on every lane and echoes the
four bits that it received. A code that breaks this pattern (a start bit
followed by a missing guard or mark) is ignored by the board, so no frame
carries a mark for that ping, and the image drops the ping.

The image decides each ping at its announcement point, the falling edge
of the sample clock before ``E-6`` (208 ticks before ``E0``). A ping is
announced only while ``RUN`` is set, the link is up and the core domain is
out of reset. If the link is lost before ``E0`` has been sent, the rest of
the code is replaced by low levels, so the board sees no mark and the ping
does not fire. If the link is lost after the mark, the ping fires with its
outputs blocked by the watchdog. The ping number counts only the pings that
fire, starting from zero after a transmit reset.

Range zero is edge ``E0``. The projectors fire at ``E0`` plus their
steering delays, in ticks of the 51.2 MHz transmit clock. Because the
sample clock is divided from that clock (32 ticks a period), sample 0 of a
ping is tied to the transmit start to within the board's own aperture
jitter, whatever the lane delays, FIFO depths and training results.

Link training
~~~~~~~~~~~~~

After its reset, or when a lane loses lock, each lane trains alone. The
receiver keeps a CRC over the last 142 bits as they arrive, so it tests
every one of the 150 bit positions for a frame end. It steps the input
delay of the lane over all 128 taps and measures 16 frames at each tap. A
tap is clean when every frame measured there had a good sync word and CRC.
The receiver centres the sampling point in the widest run of clean taps and
then searches for the frame boundary at that tap. A lane is locked after 16
consecutive good frames. A bad frame before lock repeats the boundary
search, and a search that finds no boundary within 300 link cycles starts a
full retrain. A locked lane loses lock after 4 consecutive bad frames and
retrains in full. A sweep that finds no clean tap is repeated.

After any lane locks or loses lock, the core discards frames on each lane
until its head frame carries a ping mark, and holds the lane there until
all eight lanes hold a mark, so that they restart on the same frame. A lane
that has held its mark for 256 FIFO words gives it up and waits for the
next mark. After that the lanes are popped together, one frame from each.
Before every pop the marks at the heads of the lanes with good frames are
compared. When they disagree, the lanes that show the mark are held and the
others discard frames until they reach it. A popped frame whose marks or
ping echoes disagree also restarts the alignment. Each such restart is
counted in ``COUNT_REALIGN``, while a restart caused by a change of lock is
not.

A frame with a bad sync word or CRC in a locked lane keeps its place in
the sample stream, its eight samples are replaced by zeros, its mark and
echo are taken as zero, and the ping that contains it is flagged with a
link error in its fan header. This keeps every later sample of the ping at
its range. Each such frame is counted once in ``COUNT_CRC``.

Transmit outputs
----------------

Each of the 16 projectors has a bridge driven by two outputs, ``proj_a[i]``
and ``proj_b[i]``. During a pulse, output A is high in ticks 4 to 59 of
every 128-tick carrier cycle and output B in ticks 68 to 123, counted from
the projector's fire tick, so both are low for 4 ticks at each change
(78 ns dead time). Outside a pulse both outputs are low. A projector fires
at tick ``E0 + delay``, where ``delay`` is its steering delay for the sector
of the ping, and its pulse lasts ``PULSE_CYCLES`` carrier cycles.

Duty limiter
~~~~~~~~~~~~

The limiter is built in, and no register changes it. It keeps an on-time
level ``H`` that rises by 31 in every tick in which any projector output
is high and falls by one in every other tick, never below zero. A pulse may
start only if ``H + 31 × length`` stays at or below ``HMAX`` = 1,587,200,
where ``length`` is the pulse in ticks. A running pulse ends at once if
``H`` reaches ``HMAX``. ``H`` starts at ``HMAX`` when the device is
configured and is outside every reset. No pulse may start until ``H`` has
once fallen to zero after configuration, so the first pulse waits a whole
cool-down window of 1,587,200 ticks (31 ms). That arming flag is outside
every reset too. The longest pulse that it
lets through is 1 ms (51,200 ticks), and over any long window the pulses
take at most one thirty-second of the time.

Seen at the pins, the level ``H`` replayed from the outputs (+31 for every
tick in which any output is high, -1 for every other tick) never stays at
``HMAX`` for a whole tick with an output high. That holds for the longest
pulse at the shortest ping period, with every register at either end of
its range, across a transmit reset and across a loss of lock of PLL C, and
``make test-tb-duty`` checks it. Every ping that fires while ``H`` is too
high still sends its mark and descriptor, drives no output and counts once
in ``COUNT_DUTY``.

Link watchdog
~~~~~~~~~~~~~

The watchdog declares the link lost when no good frame has arrived on
lane 0 for four sample periods, or when the forwarded clock stops. A good
frame is one with a good sync word and CRC on a lane that is locking or
locked. A lost link ends a running pulse within one tick, stops new pings,
and marks the current ping invalid. Pinging resumes by itself at the next
ping period after the link has delivered 1,024 consecutive good frames on
every lane, where a gap of one and a half sample periods on a lane starts
its count again. The link is also lost after a transmit reset until that
count is reached.

When the forwarded clock stops for 16 transmit ticks, the watchdog holds
the link domain in reset until the clock has run again for 1,024 link
ticks. It does the same after a transmit reset. The sample clock keeps
running through a transmit reset.

At the pins this gives the following outcome of a lost link, which ``make
test-tb-link`` checks.

* Every projector output is low no later than four sample periods and
  0.25 µs after the end of the last good frame on lane 0. The 0.25 µs
  cover the lane pipeline, the synchronizer of the good-frame toggle and
  the pin register.
* From then until the link has delivered 1,024 good frames after it
  returns, no ping sync code is completed and no projector output rises.
* Pinging resumes on the ping grid without any host command, and the ping
  number continues from the last ping that fired. When a slot was selected
  during the outage, the first ping waits for its restart load (see the
  slot states).
* The peak of a point target in the beams of every ping after a retrain,
  and after a power-up with other lane skews and another forwarded clock
  phase, lies within one baseband sample of its peak before, because
  sample 0 is the sample taken on ``E0`` whatever the lanes did.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of four.
You reach them with the register commands of the host protocol. A read of
an address that is not listed, or not a multiple of four, returns zero. A
write to such an address, or to a read-only register other than a counter,
is ignored and answered with status ``BAD_ADDRESS``. Registers marked *ping*
are taken by the sequencer at the announcement point of the next ping
(see the ping sync code), and a write after that point applies to the ping
after.
Registers marked *sweep* apply to whole sweeps. ``SECTOR_ORDER`` is taken
at the announcement of the first ping of a sweep and the merge weights when
the first fan of a sweep starts. All others take effect when written, which
means that each reaches its unit no later than one core cycle after the
register bus transfer of the write, before the reply is sent.

=======  =====================  ======  ==========  ========================================================
Address  Name                   Access  Default     Function
=======  =====================  ======  ==========  ========================================================
0x0000   ``ID``                 R       0x534F4E31  Identifier (``SON1``)
0x0004   ``VERSION``            R       build       Image version, major in bits 31:16
0x0008   ``STATUS``             R       --          Bit 0 PLL A locked, 1 PLL B locked, 2 PLL C locked, 3
                                                    link up, 4 lanes aligned, 5 the current ping fired, 6
                                                    SDRAM ready, 15:8 lanes locked (one bit per lane)
0x000C   ``CONTROL``            RW      0           Bit 0 ``RUN`` (start pinging), bits 8 to 12 reset the
                                                    link, core, SDRAM, Ethernet and transmit domains while
                                                    set (see below)
0x0010   ``PING_SAMPLES``       RW      20000       Ping period in baseband samples (*ping*)
0x0014   ``PULSE_CYCLES``       RW      8           Pulse length in carrier cycles (*ping*)
0x0018   ``SECTOR_ORDER``       RW      0x00FAC688  Eight 3-bit sector numbers, ping 0 of a sweep in bits
                                                    2:0 (*sweep*)
0x001C   ``BINS``               RW      5000        Bins per fan
0x0020   ``DETECT_SHIFT``       RW      24          Right shift of the bin power before saturation to 16
                                                    bits
0x0024   ``SLOT_SELECT``        R       --          Bits 1:0 active slot, bit 4 a slot is active, bits 9:8
                                                    the slot in ``PENDING`` or ``LOADING`` (the higher
                                                    number if there are two), bit 12 such a slot exists
0x0028   ``SLOT_STATE``         R       --          Four 4-bit slot states, slot 0 in bits 3:0
0x002C   ``SLOT_ERROR``         R       --          Four 4-bit reasons for the last rejection of each slot
0x0030   ``MAC_HIGH``           RW      0x0253      Station address bytes 0 and 1
0x0034   ``MAC_LOW``            RW      0x4F4E4152  Station address bytes 2 to 5
0x0038   ``IP_ADDRESS``         RW      0xC0A80132  Station address, 192.168.1.50
0x003C   ``DATA_PORT``          RW      5001        Destination UDP port of volume and snapshot datagrams
0x0040   ``SNAP_START``         RW      0           First baseband sample of a snapshot window
0x0044   ``VOLUME_PACE``        RW      5000        Least time from the start of one volume datagram to the
                                                    start of the next, in 125 MHz cycles
0x0048   ``RX_DELAY``           R       0x00022727  Bits 6:0 working word, bits 14:8 word that the five
                                                    receive delay cells hold now, bit 16 a trial runs, bit
                                                    17 the cells hold the target word (see "RGMII receive
                                                    delay")
0x004C   ``RX_DELAY_TRIAL``     RW      0           Write: bits 6:0 trial word, bits 31:16 time-out in
                                                    milliseconds, bits 15:7 zero. A write starts a trial.
                                                    Reads return the last accepted value
0x0050   ``RX_DELAY_CONFIRM``   RW      0           Write of the running trial's word makes it the working
                                                    word and ends the trial. Reads return zero
0x0054   ``TRIAL_GOOD``         R       0           Good frames received in the last trial, from the first
                                                    cycle in which the cells hold its word until the trial
                                                    ends (see "Trials")
0x0058   ``TRIAL_BAD``          R       0           Frames dropped as bad (FCS, length, ``RX_ER`` or
                                                    receive FIFO overflow) in the same interval
0x0080   ``COUNT_DROPPED``      R       0           Pings dropped because the bank was not loaded, fans that
                                                    lost a bin in the fan writer, fans that an SDRAM reset
                                                    kept from closing, and descriptors with no mark
0x0084   ``COUNT_ORPHAN_MARK``  R       0           Ping marks with no descriptor of the same number
0x0088   ``COUNT_ORPHAN_PING``  R       0           Ping descriptors with no mark
0x008C   ``COUNT_UNDERFLOW``    R       0           Segment-record underflows, one per late record and one
                                                    per sweep that finds the record FIFO empty
0x0090   ``COUNT_NOT_LOADED``   R       0           Pings dropped because the spare delay bank was not
                                                    loaded
0x0094   ``COUNT_ABANDONED``    R       0           Volumes abandoned
0x0098   ``COUNT_LINK_LOST``    R       0           Link losses
0x009C   ``COUNT_REALIGN``      R       0           Lane realignments for marks or echoes that disagree
0x00A0   ``COUNT_CRC``          R       0           Bad frames of locked lanes, all lanes
0x00A4   ``COUNT_RX_BAD``       R       0           Received Ethernet frames dropped (FCS, length,
                                                    ``RX_ER``, overflow)
0x00A8   ``COUNT_DUTY``         R       0           Pings whose pulse the duty limiter refused or cut, one
                                                    count per ping
0x00AC   ``PING_NUMBER``        R       0           Number of the last ping started, 16 bits
0x00B0   ``VOLUME_NUMBER``      R       0           Number of the last volume sent
0x00C0   ``LANE_EYE``           R       0           Eight registers, lane ``l`` at 0x00C0 + 4l. Bits 6:0 the
                                                    tap chosen at the last training, bits 15:8 the width in
                                                    taps of the widest clean run found at that training (0
                                                    to 128), bit 16 the lane is locked now, bits 31:24
                                                    trainings completed since the link reset, modulo 256
0x00E0   ``IMAGE_RELEASE``      R       image       Release number, major in bits 31:16, minor in bits 15:0
                                                    (release 3.0 is 0x00030000)
0x00E4   ``IMAGE_COMMIT``       R       image       First 32 bits of the build commit's hash (its first
                                                    eight hex digits)
0x00E8   ``IMAGE_SEED``         R       image       Place-and-route seed of the packed image
0x0100   ``MERGE_WEIGHT``       RW      see text    64 registers, layer ``l`` and sector ``s`` at 0x0100 + 4
                                                    × (8l + s), 16-bit unsigned, 1.0 = 0x8000 (*sweep*)
0x0400   ``PROJ_DELAY``         RW      0           128 registers, sector ``s`` and projector ``i`` at
                                                    0x0400 + 4 × (16s + i), delay in ticks (*ping*)
=======  =====================  ======  ==========  ========================================================

The merge weights default to 0x8000 where the layer equals the sector and
zero elsewhere. Counters saturate at 0xFFFFFFFF and are cleared by a write
of any value. A write with a value outside the range of its register is
answered with ``BAD_VALUE`` and leaves the register unchanged. The ranges
are these.

==============================================  ================================
Register                                        Accepted values
==============================================  ================================
``CONTROL``                                     Bits 0 and 8 to 12 only
``PING_SAMPLES``                                256 to 65,535
``PULSE_CYCLES``                                8 to 400
``SECTOR_ORDER``                                Bits 23:0 only
``BINS``                                        Even, 16 to 5,600, and at most
                                                ``PING_SAMPLES / 4`` at the
                                                time of the write
``DETECT_SHIFT``                                0 to 63
``MAC_HIGH``, ``DATA_PORT``, ``SNAP_START``,    Bits 15:0 only
``VOLUME_PACE``, ``MERGE_WEIGHT``
``PROJ_DELAY``                                  0 to 4,095
``RX_DELAY_TRIAL``                              Bits 15:7 zero and a time-out of
                                                1 to 65,535 in bits 31:16
``RX_DELAY_CONFIRM``                            The word of the running trial,
                                                bits 31:7 zero
``MAC_LOW``, ``IP_ADDRESS``, counters           Any value
==============================================  ================================

Lane eye
~~~~~~~~

A training is one sweep of a lane's input delay over its 128 taps. A tap
is clean when the lane finds a frame end within 160 link cycles of the
tap settling and the next 16 frames all pass their sync word and CRC
(4 frames in the short testbench builds, ``TRAINING_FRAMES_PER_TAP``).
At the end of the sweep the lane takes the widest run of consecutive clean
taps, the one nearest tap 0 when two are equally wide, and chooses the tap
``start + width / 2`` (rounded down). ``LANE_EYE`` reports that choice,
the width and the training count together, because the lane sends the
three fields as one word through a ``bus_sync`` when the sweep ends. They
reach the register within 2S + 5D of the end of the sweep (60 ns, S and D
the link and core periods). Bit 16 is the lane's lock synchronized on its
own, so it changes at other times. After a training the lane still has to
place the frame boundary and see 16 good frames before bit 16 is set, so a
read in those few microseconds shows the new tap with bit 16 clear.

================================  ==============================================
Event                             ``LANE_EYE`` of the lane
================================  ==============================================
Sweep ends with a clean run       Tap, width and count (plus one) change together
Sweep ends with no clean tap      Tap 0, width 0 and the count plus one. The
                                  lane starts the next sweep at once
Lock lost (4 bad frames in a      Bit 16 clears. Tap, width and count keep the
row), or no frame boundary        last training until the next sweep ends
found at the chosen tap
Link reset                        Tap, width and count read zero within 8S + 10D
                                  (150 ns) of the release and count from 1 at the
                                  next training. During the reset they may still
                                  read the words from before it
Core reset                        Every field is kept. The crossing sends the
                                  word again within 6S + 7D (110 ns) of the
                                  release, long before the register file takes
                                  its first command
================================  ==============================================

The tap delays the lane's data by tap × the DELAYF step, assumed to be
25 ps (`Input and output timing <io_timing.rst>`__). At that step the
sweep (3.2 ns) is shorter than a bit (4.167 ns), so a lane whose eye
covers the whole sweep reads width 128, and a run that meets an end of
the sweep is cut there. Whole bits of skew are taken up by the frame
search, which ``LANE_EYE`` does not show.

Image identity
~~~~~~~~~~~~~~

``IMAGE_RELEASE``, ``IMAGE_COMMIT`` and ``IMAGE_SEED`` are words 0 to 2
of a block RAM that no logic writes. No reset changes them. The
synthesized netlist holds a fixed random pattern in that RAM
(``rtl/generated/identity_pattern.hex``, written by ``python3
scripts/identity_image.py pattern``), and ``make pack`` writes the
image's own words into a copy of the routed configuration with Project
Trellis' ``ecpbram``, so the netlist and the placement are the same for
every commit. The words are these.

=================  ============================================================
Register           Value written by ``make pack SEED=n``
=================  ============================================================
``IMAGE_RELEASE``  The make variable ``RELEASE`` (default 3.0) as major << 16 |
                   minor
``IMAGE_COMMIT``   The first eight hex digits of ``git rev-parse HEAD`` when the
                   pack runs, or the make variable ``COMMIT``
``IMAGE_SEED``     n, the seed of the judged run ``build/flow/seedn`` that is
                   packed
=================  ============================================================

In a tree whose tracked files differ from HEAD, ``IMAGE_COMMIT`` still
names HEAD, the pack prints a ``NOTE`` line and records
``"tree_modified": true`` in ``build/flow/seedn/identity.json``. Only a
pack from a clean checkout therefore names the sources exactly. The
commit is that of the pack, so a run routed before a later commit is
packed with the later commit's digits.

An image that did not pass through ``make pack`` reads the first words of
the pattern (0xFDF00FCB, 0x987AB3F8, 0x924C010A). The testbench builds
read the words of ``tests/cases/identity_tb.hex`` (0x00030000,
0xA5C30E17, 0x00000007).

``make pack`` never writes the sealed routed configuration
``sonar_top.config``. It runs ``ecpbram`` into a scratch file, copies the
identity RAM's ``.bram_init`` lines from it into a byte copy of the sealed
file (``identity.config``), and stops unless the copy has the same lines as
the sealed file everywhere else and the RAM holds exactly the pack words.
It records the digests of the sealed file, the copy and the bitstream in
``identity.json``, packs the copy, unpacks the bitstream with
``ecpunpack`` and stops unless the three words read back. ``ecpbram``
output is not packed whole, because Trellis writes the whole
configuration again and repeats a tile on some ``.tile_group`` lines.

``CONTROL`` bit 9 resets the core domain, which holds the register file,
so every register returns to its default, the bit clears with it and the
command that set it gets no reply. Bit 11 resets both Ethernet domains and
clears itself after 4,096 core cycles, because no command can reach the
register file while it is set. The reply to that write is lost, and a
retransmission of the command gets the stored reply. Bits 8, 10 and 12
stay set until you clear them.

A domain is also reset alone when its clock source fails. The eth_rx domain
is reset while the PHY receive clock is missing, the eth_tx domain while
PLL B is out of lock, and the tx domain while PLL C is out of lock. At the
ports a reset of one domain then gives these outcomes.

=========  ====================================================================
Reset      What you see
=========  ====================================================================
link       ``COUNT_LINK_LOST`` counts one loss. The ping being received is
           invalid, and pinging resumes by itself once every lane has locked
           again and sent 1,024 good frames
core       The command that caused it gets no reply. Every register returns to
           its default, every slot reads ``EMPTY`` and the session is closed, so
           you must ``OPEN``, write the registers, commit and select a table
           and set ``RUN`` again. The session number is kept (see "Sessions
           and replay"). Tables in SDRAM are kept, so a commit without a
           new upload is enough. A command that starts in the
           first receive cycle after the reset is executed, so you can send
           ``OPEN`` at once. So is one that starts up to five receive cycles
           earlier, while the reset lasts. A frame that starts earlier in the
           reset is dropped. The receive delay cells step to the built-in
           word during the reset (see "RGMII receive delay"). The fan of the
           running ping is never closed, nor is that of the ping before it
           while its last bins wait to be written, and the pings after
           ``RUN`` is set again form their fans as before
sdram      The running ping counts once in ``COUNT_DROPPED`` and its fan is
           never closed, so the volume of its sweep is abandoned and its number
           is missing. So does every earlier ping whose fan has not closed
           yet, which is the case for the ping before it for about 160 µs
           after each first transmit edge, because the last bins of a ping
           are formed after the next ping has started. A ping already
           counted, for room or for its unloaded bank, is not counted
           again. ``COUNT_ABANDONED`` counts each sweep that lost a
           fan once, when the merger checks its fan headers after its last fan,
           or when a fan of a later sweep closes if the lost ping was the last
           of its sweep. Pings after it are formed normally. A volume that is being
           sent when the reset asserts is cut. The datagram that the host port
           is sending, or already holds whole, is still sent, and every later
           datagram of that volume is lost, so you see no datagram with flag
           bit 2. A volume whose sweep has closed but whose merge has not
           started is lost whole. Neither volume counts in ``COUNT_ABANDONED``,
           and ``VOLUME_NUMBER`` does not advance for it unless every datagram
           of the volume was formed before the reset. The next sweep is merged
           and sent normally. Slot data of a ``SLOT_WRITE`` still on its way to
           SDRAM is lost although the command was answered ``OK``, so the next
           ``SLOT_COMMIT`` of that slot rejects it with reason 1 and you must
           upload it again. A ``SLOT_WRITE`` that starts in the first receive
           cycle after the reset is written
eth_rx     The frame on the wire and every frame sent during the reset are
           dropped without a reply. A frame that starts in the first receive
           cycle after the reset is executed. The receive delay cells return
           to the built-in word and then step back to their target (see
           "RGMII receive delay")
eth_tx     The frame being sent is cut short, so the PHY receives it damaged,
           and queued replies are dropped. Of the volume and snapshot
           datagrams, exactly those formed whole before the reset and not yet
           sent are lost, and every later one follows whole and in order. A
           datagram that was being formed is formed again and sent first. The
           volume or snapshot number, ``VOLUME_NUMBER`` and
           ``COUNT_ABANDONED`` are not affected, so a partly lost volume shows
           only as missing bins, layers or fan headers. A command that
           you send again after the reset gets its stored reply. A command
           that starts in the first receive cycle after the reset is answered
tx         Every projector output is low within one transmit tick. Pinging
           resumes without the host once the lanes have trained again, with
           ping number 0 in sweep 0. ``COUNT_LINK_LOST`` does not count the
           link loss that the reset causes. A ``PROJ_DELAY`` write made
           during the reset reaches the sequencer after it
=========  ====================================================================

RGMII receive delay
-------------------

The five receive inputs (``rgmii_rxd[3:0]`` and ``rgmii_rx_ctl``) each pass
through a DELAYF in front of their IDDRX1F, so you can move the sampling
point against ``rgmii_rxc`` from the host. All five cells always hold the
same word, a delay of 0 to 127 taps. The built-in word is 39. The cells
load it at configuration and whenever the eth_rx domain is in reset,
because ``LOADN`` is held low through every eth_rx reset. A power cycle
therefore returns the port to the built-in word, and so does every
eth_rx reset until the cells have stepped back.

The cells follow a target word. The target is the trial word while a
trial runs and the working word otherwise. The working word is 39 after a
core reset and changes only by a confirm. A controller in the eth_rx
domain moves the cells one tap at a time toward the target, and each tap
takes 9 receive cycles (72 ns). ``RX_DELAY`` shows the cells at the target
(bit 17 set, bits 14:8 equal to the target) no later than 1 µs plus 72 ns
per tap of the move after the write that changed the target, or after the
end of the trial or eth_rx reset that changed it. A frame that is being
received while the cells step may be lost or counted as bad.

Trials
~~~~~~

You never set the working word blindly. A write of ``RX_DELAY_TRIAL`` with
the trial word ``T`` in bits 6:0 and a time-out of ``M`` milliseconds in
bits 31:16 starts a trial, and the outcome is the following.

#. The write is answered ``BAD_VALUE`` if ``M`` is 0 or any of bits 15:7
   is set, and ``BUSY`` if a trial already runs. Either way nothing
   changes.
#. Otherwise it is answered ``OK``, ``TRIAL_GOOD`` and ``TRIAL_BAD`` are
   cleared, ``RX_DELAY`` bit 16 is set, and the cells step to ``T``.
   ``RX_DELAY_TRIAL`` reads the value written until the next accepted
   trial or core reset.
#. Counting starts in the first cycle in which ``RX_DELAY`` would show
   the cells settled at ``T`` (bit 17 set, bits 14:8 equal to ``T``) and
   stops when the trial ends. Every frame received in that interval is
   counted, whatever its address or type, and this includes frames
   received while the cells are away from ``T`` after an eth_rx reset and
   step back to it. A frame is counted at its last byte, so the command
   that reads a count is itself counted in ``TRIAL_GOOD``. A frame is good
   when its FCS is right, it holds 64 to 1,518 bytes, no byte carries
   ``RX_ER`` and the receive FIFO had room for it. Every other frame is
   bad and is counted in ``TRIAL_BAD``, exactly as ``COUNT_RX_BAD`` counts
   it. A frame cut by an eth_rx or core reset is in neither count. A
   frame that ends within 0.1 µs of either end of the interval may fall
   on either side. Both counts saturate at 0xFFFFFFFF.
#. The trial ends exactly ``M`` × 120,000 core cycles (``M`` ms) after the
   write took effect, unless a confirm ends it first. At the time-out the
   cells step back to the working word by themselves, so a trial word
   outside the clean window costs at most the time-out, and the first
   command that you send after the cells are back is answered.
#. A write of ``RX_DELAY_CONFIRM`` with exactly ``T`` (bits 31:7 zero)
   while the trial runs is answered ``OK``. ``T`` becomes the working word,
   the trial ends, counting stops and the cells stay at ``T``. Any other
   confirm, including one that arrives after the time-out, is answered
   ``BAD_VALUE`` and changes nothing. A confirm and the time-out that fall
   in the same core cycle give the confirm.

The counts of the last trial stay readable after it ends, until the next
accepted trial or a core reset. A ``WRITE`` applies its pairs in order, so
one command can start a trial and confirm it, which sets the working word
without a test and defeats the purpose of the trial.

An eth_rx reset, during a trial or not, returns the cells to 39 through
``LOADN``. After it the controller starts again from 39 and steps to the
current target, so a confirmed word other than 39 holds over any number
of eth_rx resets, and a trial that is still running continues at its
word. The trial's time-out runs on in the core domain through the reset,
and frames that are lost in the reset are not counted. ``RX_DELAY``
shows the cells at 39 and not settled from the start of the reset until
the eth_rx domain reports the cells again after it, and never shows a
state from before the reset. A trial that starts during the reset
therefore starts counting only once the cells hold its word again after
the reset, even when that word is the one that they held before it. An
eth_rx reset changes none of the registers.

A core reset returns the working word, the trial, ``RX_DELAY_TRIAL`` and
both counts to their defaults, like every other register. The cells
start to step to 39 as soon as the core reset asserts, so a long core
reset (a loss of PLL A, for example) never leaves them at a trial word.
After a reset shorter than the move they finish it once the reset ends.

Host command protocol
---------------------

The image listens on UDP port 5000 of its station address. It answers ARP
requests for that address and ICMP echo requests, and drops every other
frame and counts it in ``COUNT_RX_BAD`` when its FCS or length is wrong.

Every command datagram starts with a 12-byte header, and its reply starts
with the same header followed by a status byte.

======  =====  =========================================================
Offset  Bytes  Field
======  =====  =========================================================
0       2      Magic ``0x534E`` (``SN``)
2       1      Protocol version, 1
3       1      Opcode
4       2      Session
6       2      Sequence number
8       2      Payload length in bytes, up to 1,440
10      2      Reserved, zero
12      ...    Payload
======  =====  =========================================================

A reply carries the opcode with bit 7 set, the session and sequence of its
command, and the status in the first payload byte. The payload length
field must equal the number of payload bytes that follow the header, or
the command is answered with ``BAD_OPCODE``. A datagram with a wrong magic
or version is dropped without a reply, and so are IPv4 frames with
options, fragments or a wrong header checksum.

======  ==================  ====================================================
Opcode  Command             Payload
======  ==================  ====================================================
0x01    ``OPEN``            Host nonce (4 bytes). Reply: status, session (2),
                            nonce (4)
0x02    ``READ``            Address (2), count (1, 1 to 64). Reply: status,
                            values (4 each). Never ``BAD_ADDRESS``
0x03    ``WRITE``           1 to 64 pairs of address (2) and value (4). Any
                            other length is ``BAD_OPCODE``. Every acceptable
                            pair is applied. Reply: status and index of the
                            first pair refused (1), or ``OK`` and the pair
                            count
0x10    ``SLOT_WRITE``      Slot (1), reserved (1), byte offset (4, a multiple
                            of 4), data (4 to 1,424 bytes, a multiple of 4).
                            Other data lengths are ``BAD_OPCODE``
0x11    ``SLOT_COMMIT``     Slot (1), reserved (1), image length in bytes (4),
                            CRC-32 of the image (4)
0x12    ``SLOT_SELECT``     Slot (1)
0x20    ``SNAPSHOT``        None. Arms one snapshot at the next ping
======  ==================  ====================================================

======  ===================  ==============================================
Status  Name                 Meaning
======  ===================  ==============================================
0       ``OK``               Executed
1       ``BAD_SESSION``      Session is not the open one, nothing executed
2       ``BAD_OPCODE``       Unknown opcode or malformed payload
3       ``BAD_ADDRESS``      Register address, slot number or slot offset
                             out of range, or a slot offset that is not a
                             multiple of 4
4       ``BAD_VALUE``        Register value out of range
5       ``SLOT_BUSY``        Slot is not idle, or not committed for select
6       ``BUSY``             A snapshot is already armed or running, or a
                             receive delay trial runs
======  ===================  ==============================================

Sessions and replay
~~~~~~~~~~~~~~~~~~~

A host starts with ``OPEN`` and a random nonce. The image answers with a
new session number (the previous one plus one, never zero) and sets the
expected sequence number to 1. An ``OPEN`` whose nonce equals that of the
open session gets the same session number again, so a retransmitted
``OPEN`` does not open a second session and leaves its sequence number
where it is. Any other ``OPEN`` opens a new session, and commands of the
old one are then answered with ``BAD_SESSION``. The reply echoes the
nonce, and a host must take only the reply that carries its own nonce: a
delayed reply to the ``OPEN`` of an earlier host would otherwise hand the
new host a session in which the old host's commands have already run, and
the new host's first command would be answered with an old stored reply.

Within the open session the image executes only the command whose
sequence number is one more than that of the last executed command. A
command that repeats the sequence number of the last executed command is
not executed again and gets the stored reply of that command. Every other
command is discarded without a reply. A host therefore sends one command
at a time and retransmits it until its reply arrives. A delayed duplicate
can never run twice, and a restarted host opens a new session and is never
ignored.

A core reset, by ``CONTROL`` bit 9 or by a loss of lock of PLL A, closes
the session but keeps its number, so the first ``OPEN`` after it gets the
number of the last session opened before it plus one. A command sent
before the reset is then answered with ``BAD_SESSION``. The number starts
at zero only when the FPGA is configured, so the first session after
configuration is 1.

Delay tables
------------

The image holds four table slots of 1 MiB each in SDRAM. You upload a
table image into an idle slot with ``SLOT_WRITE``, commit it with
``SLOT_COMMIT``, and select it with ``SLOT_SELECT``.

Table image
~~~~~~~~~~~

A table image is a byte array with this layout (offsets in bytes, fields
little-endian).

==========  ==========  ===============================================
Offset      Bytes       Contents
==========  ==========  ===============================================
0x00000     64          Header
0x00040     256         Aperture table: 64 entries of first stave (1
                        byte), last stave (1 byte), reserved (2 bytes)
0x00200     8,192       Weight table: 64 apertures × 64 staves, 16-bit
                        unsigned, aperture ``a`` and stave ``s`` at
                        ``0x200 + 2 × (64a + s)``
0x02200     512         Initial aperture of each beam, 1 byte per beam
0x02400     128 × B     Initial delays, 64 per beam, 16 bits each with
                        the delay code in bits 8:0, beam ``b`` and stave
                        ``s`` at ``0x2400 + 2 × (64b + s)``
0x10000     16 × R      Segment records
==========  ==========  ===============================================

============  =====  ======================================================
Header byte   Bytes  Field
============  =====  ======================================================
0             4      Magic ``0x31544453`` (``SDT1``)
4             2      Beams ``B``, 256 or 280
6             2      Reserved, zero
8             4      Records ``R``, at most 61,440
12            2      First boundary ``N0``, the sample at which every beam
                     has its first record
14            2      Last boundary
16            4      Sound speed in mm/s, for the host's reference
20            4      Table identifier, copied into every fan header
24            40     Reserved, zero
============  =====  ======================================================

A delay is an integer count of the delay quantum ``q`` (156.25 ns, one
64th of the 10 µs baseband sample period). The delay code is the delay
plus 256, so codes 0 to 511 hold delays from -256 to 255 quanta. A stave's
initial delay is its delay at the sample where it first joins the
aperture, as in the dynamic-aperture scheme of "FPGA-based ultrasonic
dynamic focusing delay parameter compression algorithm" (section 3).

A segment record is 128 bits, stored as 16 bytes little-endian.

=======  =====  =========================================================
Bits     Width  Field
=======  =====  =========================================================
63:0     64     Increment vector, bit ``s`` for stave ``s``. A set bit
                lowers that stave's delay by one quantum from the boundary
                on
69:64    6      Aperture index from the boundary on
95:70    26     Reserved, zero
104:96   9      Beam
111:105  7      Reserved, zero
127:112  16     Boundary: the baseband sample from which the record holds
=======  =====  =========================================================

The delay of beam ``b`` and stave ``s`` at sample ``n`` is its initial
code minus the number of records of beam ``b`` with a boundary at or
below ``n`` whose bit ``s`` is set. Its aperture is that of the latest
such record, or its initial aperture before the first. A stave outside
the aperture has weight zero. Records are sorted by boundary and then
by beam, and each beam has a record at ``N0``.

Loader checks
~~~~~~~~~~~~~

``SLOT_COMMIT`` starts a check of the slot, during which the slot is in
state ``CHECKING``. The check reads the image back from SDRAM and rejects
it, with the first failing reason in ``SLOT_ERROR``, when:

==  =====================================================================
1   The CRC-32 (IEEE 802.3) of the image does not match the command
2   The magic, beam count or record count is out of range, or the
    records do not fit the image length or the slot
3   Two records are out of order or have the same boundary and beam
4   A record sets an increment bit outside its aperture, names an
    aperture whose first stave is past its last, or a beam past ``B``
5   A delay code would fall below zero
6   The prefetch FIFO model underflows (see below)
7   A beam has no record at ``N0``, or the last boundary is above the
    header's figure
==  =====================================================================

The FIFO model holds 2,048 records, starts full at sample ``N0 - 1``,
gains 150 records in every sample period and loses the records of each
boundary during the sample before that boundary. It underflows when it
has fewer records than a boundary needs. The image streams every table at
that guaranteed rate or faster, so a table that passes the check never
underflows at run time.

Slot states
~~~~~~~~~~~

=====  ==============  ====================================================
Code   State           Meaning
=====  ==============  ====================================================
0      ``EMPTY``       Never committed since power-up, or written since its
                       last commit. Writable
1      ``CHECKING``    Commit check in progress
2      ``COMMITTED``   Checked and idle. Writable, a write returns it to
                       ``EMPTY``
3      ``REJECTED``    Last check failed. Writable
4      ``PENDING``     Selected, waiting for its initial delays to load
5      ``LOADING``     Initial delays and weights loading into the spare bank
6      ``ACTIVE``      Streamed for the current ping
=====  ==============  ====================================================

A ``SLOT_WRITE`` or ``SLOT_COMMIT`` to a slot in ``CHECKING``, ``PENDING``,
``LOADING`` or ``ACTIVE`` is refused with ``SLOT_BUSY``, and so is a
``SLOT_COMMIT`` while the check of another slot is running, because there
is one checker. A ``SLOT_COMMIT`` starts its check only after every earlier
``SLOT_WRITE`` has landed in SDRAM, so the check never reads old contents.
A ``SLOT_SELECT`` of a ``COMMITTED`` slot makes it pending. Selecting a
slot that is already ``PENDING`` or ``LOADING`` is accepted and changes
nothing. Selecting the ``ACTIVE`` slot cancels a pending selection, and is
refused with ``SLOT_BUSY`` while another slot is ``LOADING``. Every other
``SLOT_SELECT`` is refused with ``SLOT_BUSY``. The reply states what was
done. It is ``OK`` when the select was accepted, whether or not it changed
a state, and ``SLOT_BUSY`` when it changed nothing.

After the last record of ping ``k`` has left SDRAM, the stream loads the
initial delays and weights of ping ``k+1`` into the spare bank of every
engine, from the pending slot if there is one (which becomes ``LOADING``)
and from the active slot otherwise. A slot selected after that load has
begun waits for the next ping. At the boundary of ping ``k+1`` the loaded
slot becomes ``ACTIVE``, and the slot that it replaced returns to
``COMMITTED``. A new ``SLOT_SELECT`` while a slot is ``PENDING`` makes the
new slot pending and returns the old one to ``COMMITTED``. When the table
stream is flushed during a load (after a dropped ping, a lost link or an
SDRAM reset), the ``LOADING`` slot becomes ``PENDING`` again, or
``COMMITTED`` if another slot has been selected meanwhile. While no slot
has ever been active, the image pings but drops every ping.

A table of the other fan width (256 or 280 beams) is selected in the same
way. Every ping is formed and its fan written at the width of its own
table, and the fan header and the datagrams of a volume carry that width.
A sweep whose pings used tables of both widths is abandoned and counted in
``COUNT_ABANDONED``, so its volume number is missing. To change the width
without losing a sweep, the new table must start with the first ping of a
sweep. You can follow the change in ``SLOT_STATE`` and ``PING_NUMBER``. The
selected slot reads ``PENDING`` until its load starts, ``LOADING`` until
the next ping starts, and ``ACTIVE`` from that ping on. With 256-sample
pings (2.56 ms) and the short test tables, a select made 1 ms after ping
``k`` starts is used from ping ``k+1``, and one made 2.2 ms after it from
ping ``k+2``. A select made while pinging is held is used from the first
ping after pinging resumes, at either width (see the restart load below).

Restart load
~~~~~~~~~~~~

Pinging is held while ``RUN`` is clear, while the link is down (``STATUS``
bit 3 clear) and while the transmit or core domain is in reset. A transmit
reset holds it until the lanes have trained again, because the link counts
as down until then. While pinging is held no ping boundary comes, so a
selected slot cannot wait for one. Whenever a slot is ``PENDING`` while
pinging is held, the image therefore loads that slot before any further
ping fires:

#. From the core cycle after the slot becomes ``PENDING``, the run that the
   ping sequencer sees is held low. ``CONTROL`` still reads ``RUN`` as you
   wrote it.
#. The stream waits 1,024 core cycles (8.5 µs) after the run to the
   sequencer went low. It then waits until the last ping that fired has
   ended, both in the sequencer (``STATUS`` bit 5 clear) and in the beam
   path, unless that ping's table stream has already been flushed.
#. The stream is flushed as after a dropped ping. The table reader, the
   record FIFO and the batch of the old table queued in the expander are
   cleared, and a slot that was ``LOADING`` returns to ``COMMITTED``.
#. The spare bank is loaded from the pending slot by the normal load, and
   the slot reads ``LOADING``.
#. When the initial block of the slot is in the spare bank, the run is
   released. The next announcement point fires the first ping, which uses
   the selected slot. No ping is dropped for a bank that is not loaded.

A slot that is already ``PENDING`` when the link is lost is loaded at once
after the flush that the loss causes, with no wait and no second flush. A
slot selected during the outage goes through every step. The loss has
already flushed the stream of the last ping, so step 2 waits for the end of
that ping's period in the sequencer (``STATUS`` bit 5 clear) but not in the
beam path. After a short outage the first ping can therefore come one ping
period later than the link alone would allow. While pinging runs, the load
rule above applies and the run is never held.

The wait in step 2 covers the settings crossing to the sequencer and the
6.5 sample periods from an announcement point to its ``E0``. A ping that the
sequencer announced before the hold reached it still fires, on the table in
the spare bank. It is formed normally and counted in ``PING_NUMBER``, and
its boundary may load the pending slot by the normal load, so no flush is
needed.

What you see during a restart load:

=================  ==========================================================
Register or field  Value
=================  ==========================================================
``SLOT_STATE``     The selected slot reads ``PENDING`` from the select,
                   ``LOADING`` from the start of its load until the first ping
                   after the restart, and ``ACTIVE`` from that ping on. The
                   active slot stays ``ACTIVE`` until that ping and then
                   returns to ``COMMITTED``
``SLOT_SELECT``    Bit 12 set and bits 9:8 the selected slot from the select
                   on. Bits 1:0 keep the old active slot until the first ping
``STATUS`` bit 5   Clear, since no ping fires
``PING_NUMBER``    Unchanged while pinging is held. The first ping after the
                   restart takes the next number, or number 0 after a
                   transmit reset
Fan header         The first fan after the restart carries the next ping
                   number, the selected slot, its table identifier and beam
                   count, the valid flag and a clear not-loaded flag
Counters           The restart load counts in no counter
=================  ==========================================================

``SLOT_STATE`` does not show whether a ``LOADING`` slot has finished its
load. If you set ``RUN`` before it has, the first ping simply fires later.
The hold lasts the wait of step 2, the end of the last ping and the load of
one initial block.

Where the restart load meets other events, the outcome is the following.

===========================  ==================================================
Event                        Outcome
===========================  ==================================================
Link loss during the load    The stream is flushed as at every link loss, the
                             ``LOADING`` slot returns to ``PENDING`` and its
                             load starts again at once. Pinging resumes at the
                             first announcement point after the link has
                             trained and the load has ended
SDRAM reset during the load  The slot reads ``LOADING`` while the reset
                             lasts. Within 1 µs of the end of the reset the
                             stream is flushed and the slot reads
                             ``PENDING`` for 64 to 72 core cycles (0.53 to
                             0.60 µs), and then ``LOADING`` once its load
                             has started again. A host read will therefore
                             almost always see ``LOADING``. The run stays
                             held, so no ping fires. The load can start
                             before the fan of the last ping has closed, and
                             a reset while the fan writer still takes that
                             fan drops it and counts it once in
                             ``COUNT_DROPPED``, as for the running ping of
                             an SDRAM reset. A reset after the fan has
                             closed drops no ping, and ``COUNT_DROPPED``
                             does not count. A sweep that
                             the stop cut short is counted in
                             ``COUNT_ABANDONED`` when the first fan of the
                             next sweep closes, as without the reset
Core reset during the load   As every core reset. Every slot reads ``EMPTY``
                             and ``RUN`` is clear, so nothing is pending
Transmit reset during the    As a link loss, since the link is down from the
load                         reset on. The first ping after the lanes have
                             trained uses the selected slot and has ping
                             number 0 in sweep 0
Second select during the     A select of another ``COMMITTED`` slot makes it
load                         pending, the stream is flushed again at once, the
                             slot that was ``LOADING`` returns to
                             ``COMMITTED`` and the new slot is loaded. A select
                             of the loading slot changes nothing. A select of
                             the ``ACTIVE`` slot is refused with ``SLOT_BUSY``,
                             as always while another slot is ``LOADING``.
                             Before the load starts, it cancels the selection,
                             and the run is released once the spare bank holds
                             the active slot
``RUN`` cleared again        The load goes on and the run stays low. After
during the load              ``RUN`` is set again, the next announcement point
                             fires a ping with the selected slot
Duty limiter cool-down       The hold and the limiter are independent. A ping
                             that the hold releases during the cool-down sends
                             its mark and descriptor, is formed with the
                             selected slot, drives no projector output and
                             counts in ``COUNT_DUTY``
Width change while stopped   The sweep that the stop cut short is abandoned as
in mid-sweep                 at every stop in mid-sweep, and counted in
                             ``COUNT_ABANDONED`` when the first fan of the next
                             sweep closes. The first ping after the restart
                             starts a new sweep at position 0 (the sector in
                             bits 2:0 of ``SECTOR_ORDER``), with the next sweep
                             number. Every ping of that sweep uses the new
                             table, so its volume is merged at the new width.
                             A stop after the last ping of a sweep loses no
                             volume
===========================  ==================================================

Where requests meet:

* A ``SLOT_WRITE`` and a ``SLOT_SELECT`` of the same slot are executed in
  their sequence order, since the host port executes one command at a
  time. A write to a committed slot makes the following select fail.
* A start of the spare bank load in the core cycle of ``slot_select_valid``,
  or in the next cycle, is taken before the select.
* A ``SLOT_SELECT`` that meets the start of the spare bank load or a ping
  boundary is decided on the slot states that they leave, and its reply
  gives that decision. A select of the ``ACTIVE`` slot that meets the start
  of the load of the pending slot is refused. A select of the ``LOADING``
  slot that meets the boundary at which it becomes ``ACTIVE`` is taken as a
  select of the active slot, so it cancels a pending selection, or is
  refused if the load of the pending slot has already started.
* A register write that arrives during a ping is applied at the next
  announcement point for *ping* registers, at the start of the next sweep
  for *sweep* registers, and at once otherwise. All *ping* registers written
  before an announcement point are applied together to the ping announced
  there.
* A ``SNAPSHOT`` while one is armed or running is refused with ``BUSY``.

Fans and volumes
----------------

The detector forms the power of each beam, sums four baseband samples into
each 3 cm bin, and writes a 16-bit value per beam and bin into a fan in
SDRAM. A sweep is eight pings, one in each sector of ``SECTOR_ORDER``.
The first ping that fires after a ping that did not fire starts a new
sweep at position 0. Sweeps are numbered from zero after a transmit reset,
and the volume number is the sweep number, so a volume that is abandoned
leaves a gap.
When the last fan of a sweep closes, the merger checks the eight fan
headers. If each sector has a valid fan from this sweep, it reads the
fans and sends the volume, otherwise it abandons the volume and counts it.

Bin ``k`` of beam ``b`` is

``min(65535, (P(4k) + P(4k+1) + P(4k+2) + P(4k+3)) >> DETECT_SHIFT)``

where ``P(n)`` is ``I² + Q²`` of the beam at baseband sample ``n``.
Layer ``l`` of the volume at beam ``b`` and bin ``k`` is

``min(65535, (Σ_s W(l, s) × F_s(b, k) + 0x4000) >> 15)``

where ``F_s`` is the fan of sector ``s`` and ``W`` the merge weights.

Data datagrams
~~~~~~~~~~~~~~

The image sends volumes and snapshots from UDP port 5000 to the address of
the host that opened the current session, at destination port
``DATA_PORT``. Every data datagram starts with this 24-byte header.

======  =====  ========================================================
Offset  Bytes  Field
======  =====  ========================================================
0       2      Magic ``0x5344`` (``SD``)
2       1      Type: 1 volume, 2 snapshot, 3 fan header
3       1      Layer (volume), zero otherwise
4       4      Volume or snapshot number
8       4      Ping number of the first ping of the sweep, or of the
               snapshot
12      2      First bin (volume), or the first sample counted from
               sample 0 of the ping, ``SNAP_START`` + 4i modulo 65,536
               in datagram ``i`` (snapshot)
14      2      Bins or samples in this datagram
16      2      Beams (volume) or staves (snapshot)
18      2      Flags: bit 0 link error in any ping, bit 1 underflow, bit 2
               last datagram of the volume or snapshot
20      4      Table identifier of the fan of sector 0 (volume), or of
               the last ping that the beam path had started when the
               first sample of the snapshot arrived (snapshot)
======  =====  ========================================================

A volume datagram holds two bins of one layer, bin ``k`` for all beams
and then bin ``k+1``, as 16-bit values. A volume is sent bin pair by bin
pair, and each pair as layers 0 to 7 in turn, so eight volume datagrams
carry one pair. Eight fan header datagrams (type 3) follow, for sectors 0
to 7 in that order, and the one of sector 7 carries flag bit 2. The
payload of a fan header datagram is the fan header below.

The beam count comes from the table of each ping and is given in the fan
header and in every volume datagram. The fan header of a ping that forms
no beams carries the count of the last ping formed before it (see "Fan
header"). With ``B`` beams and ``BINS`` bins the sizes are these, shown
for the default of 5,000 bins.

=========================  ==================  ============  ============
Size                       Formula             256 beams     280 beams
=========================  ==================  ============  ============
Bin of a fan or layer      2B bytes            512 bytes     560 bytes
Fan or layer               2B × ``BINS``       2,560,000     2,800,000
                           bytes               bytes         bytes
Volume                     8 layers            20,480,000    22,400,000
                                               bytes         bytes
Volume datagram payload    24 + 4B bytes       1,048 bytes   1,144 bytes
Fan header datagram        24 + 32 bytes       56 bytes      56 bytes
payload
Datagrams of a volume      4 × ``BINS`` + 8    20,008        20,008
=========================  ==================  ============  ============

A snapshot holds 4,096 consecutive baseband samples of all 64 staves,
from ``SNAP_START`` of the next ping, before the half-band interpolator.
A snapshot datagram holds four samples, each as 64 staves of I (2 bytes)
and Q (2 bytes). The beam path starts forming a ping after its baseband
sample 8 has arrived, so a snapshot with ``SNAP_START`` of 8 or less
carries the table identifier of the ping before.

Fan header
~~~~~~~~~~

======  =====  ========================================================
Offset  Bytes  Field
======  =====  ========================================================
0       4      Magic ``0x314E4146`` (``FAN1``)
4       4      Ping number
8       4      Sweep number
12      1      Sector
13      1      Slot
14      2      Beams
16      2      Bins
18      2      Flags: bit 0 valid, bit 1 link error, bit 2 underflow, bit 3
               not loaded, bit 4 link lost
20      2      First bin that overlaps the next transmission
22      2      Reserved, zero
24      4      Table identifier
28      4      Reserved, zero
======  =====  ========================================================

A fan is valid unless its link was lost, its bank was not loaded, its
record stream underflowed, the fan writer dropped a bin for lack of room,
or fewer than ``BINS`` bins arrived. A link error alone (a bad frame)
leaves the fan valid. A fan cut by a link loss holds only the bins formed
before the loss. The ping number and sweep number fields hold 16-bit
values. The first overlapping bin is the first bin whose samples reach
past the start of the next pulse, counting the look-ahead of the beam
engines, ``max(0, ceil(PING_SAMPLES / 4) − 4)`` capped at ``BINS``.

The lanes align again whenever a lane gains or loses lock or the lanes
disagree on a mark, and the link watchdog watches lane 0 alone, so this
need not come with a link loss. No baseband sample is formed from then
until every lane is locked and the next ping mark has arrived
(``STATUS`` bit 4 clear). A ping whose samples
stop before its first sweep, at a link loss or at such a realignment, is
overtaken by the next ping. Its fan holds no bins, so the valid flag is
clear. The header carries the ping's own number, sweep and sector, the
slot of the spare bank and that slot's table identifier, and the beam
count of the last ping formed before it (256 after a core reset). The
link lost flag is set only when the link was lost between the ping's
start and the start of the next ping, and the not-loaded flag is clear.
The fan of a ping dropped because its bank was not loaded carries the
same beam count.
