Ethernet host port
==================

The host port connects the image to the topside host over gigabit Ethernet.
An external PHY drives RGMII at 125 MHz. The port answers ARP and ICMP
echo, executes the UDP command protocol of the interface document, drives
the register bus and the table slots, and sends the volume and snapshot
datagrams. It is written in SystemVerilog in ``rtl/host`` and contains no
vendor core. Only 1000 Mb/s full duplex is supported.

Design
------

The port runs in four clock domains. Received frames and the replies to
them cross in whole-frame FIFOs, so a frame is never seen before its last
byte has arrived and been checked.

=====================  ========  ================================================
Block                  Domain    Function
=====================  ========  ================================================
``rgmii_rx``           eth_rx    DELAYF and IDDRX1F on ``rgmii_rxd`` and
                                 ``rgmii_rx_ctl``, nibble pairing, preamble and
                                 SFD
``rx_delay_control``   eth_rx    Steps the five DELAYF cells toward their
                                 target word, ``LOADN`` low in reset
``eth_receiver``       eth_rx    FCS and length checks, words into the frame
                                 FIFO, one descriptor per frame at its end
``command_processor``  core      Frame memory, ARP, ICMP echo, IPv4 and UDP
                                 checks, sessions, command execution, register
                                 bus master, slot control, reply frames
``register_file``      core      Registers, counters, ``config_t``, table write
                                 ports
``rx_delay_trial``     core      Working word, receive delay trial, its
                                 time-out and frame counts
``slot_writer``        sdram     SDRAM client 5, bursts of slot data
``datagram_sender``    eth_tx    Reply and data frame scheduling, data datagram
                                 headers, IPv4 identification
``eth_transmitter``    eth_tx    Preamble, padding, FCS, inter-frame gap
``rgmii_tx``           eth_tx    ODDRX1F on ``rgmii_txd``, ``rgmii_tx_ctl`` and
                                 ``rgmii_txc``
=====================  ========  ================================================

Each received frame is stored behind two pad bytes, so the IPv4 header and
the command header fall on word boundaries. The core copies a good frame
into its frame memory (512 words, one block RAM), checks it, and builds the
reply straight into the reply FIFO. The reply of the last executed command
is kept in the same memory for replay. Commands are executed one at a time,
so they are executed in their arrival order.

The sender in eth_tx chooses the next frame whenever the transmitter is
idle, and a complete reply always goes first. A reply therefore waits
behind at most the one data datagram that is on the wire. A data payload is
collected whole in a buffer of 512 words before its frame starts, because
the payload streams may stall. The buffer is filled between frames, so
with a source that delivers a word per cycle about 95 MB/s of payload
leaves, against the 27 MB/s that volumes and snapshots need. The volume
pacing of ``VOLUME_PACE`` is left to the volume merger.

Every IPv4 frame that leaves, reply or data, takes the next number of one
16-bit identification counter in eth_tx, which starts at zero after every
eth_tx reset. A reply is
built in the core with identification zero, and the sender writes the
number and completes the header checksum from the partial sum that the
reply descriptor carries.

RGMII timing
------------

The PHY must be strapped for RGMII with its receive clock delay on and its
transmit clock delay off. The management interface is idle (``mdc`` low,
``mdio`` released), so the straps set the mode. ``phy_reset_n`` is held low
for 1,200,000 cycles of running core clock (10 ms) after configuration. No
register or domain reset asserts it again.

The PHY delays ``rgmii_rxc`` internally, so the clock edges arrive in the
middle of the data eye. ``rgmii_rxc`` enters on a primary clock pin and
clocks the IDDRX1F cells through the primary clock network, and a DELAYF
on each data input and ``rgmii_rx_ctl`` offsets that network's delay. The
cells start at the built-in word of 39 taps, and you can move them from
the host with a trial that returns by itself unless you confirm it
(interface specification, "RGMII receive delay"). The receiver
takes the rising-edge nibble with ``RX_DV`` and the falling-edge nibble with
``RX_DV`` XOR ``RX_ER``. It tries both pairings of the two IDDR outputs and
keeps the one in which the SFD appears, so the byte lanes are right
whichever output carries the earlier edge.

Data and ``TX_CTL`` leave from ODDRX1F cells clocked by ``eth_tx_clk``.
``rgmii_txc`` leaves from an ODDRX1F clocked by ``eth_txc_clk``, which PLL B
makes 90 degrees (2.0 ns) late, so the PHY sees each clock edge in the
middle of its nibble.

The budgets of both directions, with their device figures and the assumed
PHY and board figures, are in the RGMII section of `Input and output
timing <io_timing.rst>`__. The receive budget closes there over a range
of the primary clock network's delay, which has not been measured.

Receive delay control
---------------------

The five DELAYF cells share one ``LOADN``, ``MOVE`` and ``DIRECTION``,
driven from flip-flops of ``rx_delay_control``. A step sets ``DIRECTION``
(high lowers the delay), raises ``MOVE`` two cycles later for two cycles
and keeps ``DIRECTION`` for four more cycles before the count moves, one
step every 9 receive cycles. Sources differ on which edge of ``MOVE``
samples ``DIRECTION``, so it is held steady around both. The reset of the
eth_rx domain sets ``LOADN`` low asynchronously and restarts the count at
the built-in word, so the count and the cells agree after every reset
without a clock (design review R56). ``LOADN`` rises on the first clock
after the reset and ``MOVE`` no sooner than three cycles later.

The target word crosses from the core through a ``bus_sync`` that is
refreshed continuously. The eth_rx side takes it as known only from the
first word delivered after its copy of the receive FIFO hold releases,
because the crossing keeps the word of before a core reset and can
deliver it once more. While the word is unknown the controller steps the
cells to the built-in word, so they leave a trial word as soon as a core
reset asserts. The cells' state crosses back the same way, and the core
takes it as live only from the first word delivered after its own copy
of the hold releases, so ``RX_DELAY`` never shows the count or target of
before an eth_rx reset. ``rx_delay_trial`` compares the target that the
eth_rx side reports as well as the count, so a count that passes the
trial word on its way elsewhere does not start the trial counts.

The register file passes a trial or confirm write on from flip-flops in
the cycle after its decode step. In that cycle the trial's running flag
and the registered word compare decide both the answer and whether
``rx_delay_trial`` takes the write, so a time-out cannot fall between the
two. The decision stays off the write status, whose decode would
otherwise drive the trial's load enables in the same cycle.

Crossings
---------

Every crossing uses the common cells. A reset on either side of a FIFO
holds both of its pointers, which flushes it.

=====================  ========  ========  ==========================================
Crossing               From      To        Cell and use
=====================  ========  ========  ==========================================
Frame words            eth_rx    core      ``async_fifo`` 32 × 512, a two-entry output stage
Frame descriptors      eth_rx    core      ``async_fifo`` 22 × 32, good flag, words, bytes
Bad frame count        eth_rx    core      ``pulse_sync``, frames are at least 84 cycles apart
Good frame count       eth_rx    core      ``pulse_sync``, for the trial counts
Delay target word      core      eth_rx    ``bus_sync`` of the word, refreshed
                                           continuously
Delay cell state       eth_rx    core      ``bus_sync`` of the count, the target seen
                                           and its known flag, refreshed continuously
Reply words            core      eth_tx    ``async_fifo`` 32 × 512
Reply descriptors      core      eth_tx    ``async_fifo`` 28 × 32, bytes and header sum
Addresses              core      eth_tx    ``bus_sync`` of the host and station addresses
                                           and ``DATA_PORT``, refreshed continuously
Slot data              core      sdram     ``async_fifo`` 32 × 512
Slot bursts            core      sdram     ``async_fifo`` 33 × 16, address and length
Written bursts         sdram     core      ``sync_bits`` of a 6-bit Gray count
=====================  ========  ========  ==========================================

Every FIFO of the port is built with registered flags and a registered read
port (``FAST_FLAGS`` and ``OUTPUT_REG`` of ``async_fifo``), so no block RAM
output and no Gray decode reaches logic directly. The levels then lag the
far side by one more cycle, which only makes the room checks more cautious.

A unit commits nothing that a flush can cut. The eth_rx side writes a
descriptor only after all words of its frame. The core writes a reply
descriptor only after the reply words, and a slot burst request only after
its data. Each domain keeps its own copy of the FIFO hold, made by a
five-stage ``reset_sync`` of the same two resets. It asserts in the same
instant as the FIFO flush and releases two cycles after it, so a frame or
burst that a flush cuts is dropped whole, and nothing is pushed while a
FIFO still holds. Writers decide on room from levels registered twice with
a margin of four entries, and never stall on a full FIFO.

Resets
------

==============  ===============================================================
Reset alone     Effect seen at the ports
==============  ===============================================================
eth_rx          The frame on the wire is lost, and no part of it is executed.
                The next frame whose preamble starts after the reset ends is
                received.
eth_tx          The frame on the wire stops short and queued replies are lost.
                An executed command whose reply was lost is answered from the
                stored reply when the host retransmits it.
core            Sessions close and every register returns to its default. The
                table entries are sent again with their defaults through the
                write ports. Frames in both FIFOs are lost, and a reply on the
                wire is ended with ``TX_ER``. A burst that the sdram side has
                started is finished with every byte masked.
sdram           The burst in progress ends in the controller's own reset, and
                the rest of a slot write in progress is dropped. Its reply is
                OK, and the CRC check of ``SLOT_COMMIT`` rejects the image.
==============  ===============================================================

The Ethernet bit of ``CONTROL`` resets both Ethernet domains. It clears
itself 4,096 core cycles after it is written, because no command could
reach the register file to clear it while the port is held. The reply to the
write that set it is lost, and the retransmitted write is answered from the
stored reply.

Host port and register file ports
---------------------------------

The ports listed in the unit boundaries are used as they are given there.
These are added or made exact.

=============================  =====  ======  ====================================================
Signal                         Dir    Domain  Function
=============================  =====  ======  ====================================================
``slot_write_allowed[3:0]``    in     core    From the beam path, 1 where the slot may be written
``slot_write_valid``           out    core    Pulse when a ``SLOT_WRITE`` to ``slot_write`` is
                                              accepted, so the beam path returns the slot to
                                              ``EMPTY``
``slot_write[1:0]``            out    core    Slot of that write
``snapshot_arm``               out    core    Pulse that arms one snapshot
``snapshot_busy``              in     core    A snapshot is armed or running
``mdio_out``, ``mdio_oe``      out    core    Management data, driven by the top level
``rx_bad_pulse``               out    core    One pulse per frame dropped for FCS, length,
                                              ``RX_ER`` or overflow, into ``count_pulse[9]``
``status_bits[15:0]``          in     core    Bits 15:0 of ``STATUS``
``slot_error[15:0]``           in     core    From the table checker, read as ``SLOT_ERROR``
``count_pulse[10:0]``          in     core    Bit k counts the counter at 0x80 + 4k, one per cycle
``ping_number[31:0]``          in     core    Read as ``PING_NUMBER``
``volume_number[31:0]``        in     core    Read as ``VOLUME_NUMBER``
``proj_delay_*``               out    core    Valid, ready, address[6:0] (16s + i), data[11:0]
``merge_weight_*``             out    core    Valid, ready, address[5:0] (8l + s), data[15:0]
=============================  =====  ======  ====================================================

A register bus transfer completes in the cycle in which ``reg_valid`` and
``reg_ready`` are both high, and ``reg_rdata`` and ``reg_status`` are valid in
that cycle. The master holds its request until then. An access takes six
core cycles, and none is accepted while the register file initialises its
tables after a reset.

The table write ports are valid/ready streams. Any write to a table marks
it, and a marked table is sent whole, entry by entry, as the port accepts.
A write during a sweep marks the table again. The last value of every entry
therefore always reaches the unit, and a unit may see a value more than
once. After a core reset both tables are sent with their defaults. The
ports never hold up a register command, so a unit whose domain is in reset
cannot stall the host port.

Slot data reaches SDRAM client 5 in bursts of at most 256 words that never
cross a 512-word page. Image byte 4w + j lands in byte j of word w of the
slot (little-endian). ``SLOT_COMMIT`` is passed to the table checker only
after every queued burst has been taken by the controller. Empty FIFOs do
not show this, because the last words of a burst still sit in the sdram-side
output stages when the core sees both FIFOs empty. The slot writer
therefore counts every burst whose beats all reached the controller unmasked
and returns the count in Gray code. The commit waits until that count equals
the number of bursts that the core has requested, and both counts restart at
every hold of the crossing. A burst cut by a hold is never counted.

Protocol decisions
------------------

Where the interface document is silent, the port does what the golden
executor of the model does (``CommandExecutor`` in ``model/sonar/datagrams.py``).

* The ``OPEN`` reply carries the nonce after the session number, so that a
  host can tell the reply to its own ``OPEN``. A retransmitted ``OPEN`` leaves
  the sequence state alone.
* A reply whose status is not ``OK`` carries only the status byte, except a
  well-formed ``WRITE``, which always carries the index.
* ``WRITE`` applies every pair that is not refused and gives the status and
  index of the first refused pair, or ``OK`` and the pair count.
* ``READ`` has no address check. Unlisted and unaligned addresses, and those
  past 0xFFFC, read zero.
* A payload length field above 1,440 or different from the bytes that follow
  the header is ``BAD_OPCODE``, and the sequence number is used. A wrong
  magic or version is dropped without a reply.
* A write to a read-only register other than a counter is ``BAD_ADDRESS``. A
  value with bits set above the field is ``BAD_VALUE``.
* ``SLOT_COMMIT`` is ``SLOT_BUSY`` while any slot is ``CHECKING``.
  ``SLOT_SELECT`` is accepted for a slot that is ``COMMITTED``, ``PENDING`` or
  ``LOADING``, and for the active slot while no slot is ``LOADING``.

The reply to ``SLOT_SELECT`` is the decision of the beam path
(``slot_select_done`` and ``slot_select_refused``), which follows the
select within a few core cycles.

* IPv4 frames with options, fragments or a wrong header checksum are dropped,
  and so are UDP datagrams with a wrong nonzero checksum, echo requests
  with a wrong ICMP checksum and payloads above 1,472 bytes. A command
  other than ``OPEN`` that arrives while no session is open is answered
  with ``BAD_SESSION`` and executes nothing.
* Replies go to the source MAC, IP address and port of the command. Data
  datagrams go from port 5000 to the MAC and IP address of the host that
  opened the session, at ``DATA_PORT``. UDP checksums are sent as zero.

Verification
------------

``make test-host`` builds a Verilator testbench with its own RGMII PHY model,
frame encoder and models of the beam path slot states, the table checker,
SDRAM client 5, the snapshot unit and the payload sources. The clocks run at
their own rates, the PHY receive clock slightly slow. It first replays the
43 command cases of ``tests/cases/host_commands.txt``, which
``tests/host/golden_commands.py`` writes from the golden executor, and
compares every reply byte for byte. It then checks ARP and echo replies,
dropped and counted bad frames, IPv4 and UDP checksums, every opcode and
status, the session rules, slot writes against the SDRAM model and its port
rules, data datagrams and the reply priority, the shared identification,
and each domain reset alone in mid-traffic with an access in the first
cycle after it ends. Bound checks stop the run when a flag of the sender or
transmitter that is formed ahead for timing differs from the state or count
compare that it replaces. ``make lint-host`` runs Verilator lint, ``make
synth-host`` synthesises both top modules, and ``make ooc-host`` places and
routes them out of context at 166 MHz (eth_rx, eth_tx), 160 MHz (core) and
133 MHz (sdram). For that run the DDR cells are replaced by fabric flops,
because nextpnr places them only at pins.

``make mutate-host`` builds the testbench once with every check inverted,
which must fail every check, and once for each of thirteen bugs planted in copies
of the RTL, each of which must fail at least one check. The figures below
are from the host RTL of commit 314c613.

==================================================  ===========================
Run                                                 Result
==================================================  ===========================
``make lint-host``                                  clean
``make test-host``                                  192 passed, 0 failed
``make mutate-host``                                14 passed, 0 failed
``make synth-host``, ``host_port``                  3,849 LUT4, 821 CCU2C,
                                                    4,550 FF, 8 DP16KD
``make synth-host``, ``register_file``              1,546 LUT4, 262 CCU2C,
                                                    1,044 FF, 1 DP16KD
``make ooc-host``, seed 1, core                     166.9 MHz, target 160 MHz
``make ooc-host``, seed 1, eth_rx                   200.2 MHz, target 166 MHz
``make ooc-host``, seed 1, eth_tx                   174.2 MHz, target 166 MHz
``make ooc-host``, seed 1, sdram                    153.7 MHz, target 133 MHz
``make ooc-host``, seed 1, ``register_file``        168.1 MHz, target 160 MHz
==================================================  ===========================

Core timing
~~~~~~~~~~~

The core domain of the port once missed its out-of-context target, at
147.6 MHz on seed 1. Its worst paths were decisions of the command
processor's state machine (a 6-bit binary state, 2.1 ns of logic and 4.7 ns
of routing), the address and read-during-write bypass of the frame memory,
a five-term IPv4 header sum in one step, and reads straight out of the
block RAMs of the FIFOs.

These changes closed it. The state is one-hot. The opcode, the session
outcome (new or repeated ``OPEN``, wrong session, replay, discard, execute)
and the frame checks are registered one step before the step that acts on
them. The frame memory has no bypass, because no step reads a word in the
cycle in which it is written, and the pair addresses of ``WRITE`` are
registered. The header sum is added in pairs first. The reply header words
are written into a small memory before the emission reads them, so the
reply word mux selects only a memory word or a register. Every FIFO has
registered flags and a registered read port.
Each command spends a few more core cycles in the port, against the
microseconds that its frame takes on the wire.

==========================================================  ======  ======
Step, ``host_port`` core clock (MHz)                        Seed 1  Seed 2
==========================================================  ======  ======
Before                                                      147.6   --
One-hot state, registered decode, registered FIFO ports     156.8   --
Two-step pair scan, no frame memory bypass, header pairs    171.3   162.3
Commit waits for written bursts (logic added)               158.7   --
Registered reply header words                               161.9   161.7
Registered length checks, final                             165.0   162.4
==========================================================  ======  ======

The placement moves the result by several MHz from run to run, so only the
last row counts. The worst core paths left take 6.1 ns, of which 4.5 ns is
routing of the state fan-out. Seeds 3 and 4 were not run, and the
full-device figure is not known until the top level is placed.

Reply header and descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eleven header words of a reply are kept in a 16-word distributed RAM.
From the ``SUM`` step on, a writer forms one word a cycle in three
registered steps:

1. The source of the word is selected one-hot, from a one-hot word step and
   one flag per reply kind (``header_arp``, ``header_icmp``,
   ``header_udp``), so each select is a single LUT.
2. The selected sources are ORed in four groups: the received addresses,
   the received IP, UDP and ICMP fields, the station addresses, and the
   words with constants, lengths or checksums. No group ORs more than five
   variable sources into one bit.
3. The four groups are ORed, and the word is written.

Word 0 lands a cycle before ``EMIT`` can read it at the earliest, and every
later word keeps that cycle. A bound check in the host and top-level
testbenches stops the run when the emission reads a word that has not been
written for the current reply. A copy whose writer is one cycle late still
passes ``make test-host``, and one two cycles late stops it at word 0. The
IP checksum of word 6 is final in
``SUM_CARRY``, three cycles before the writer takes it.

The reply descriptor (IPv4 flag, partial header sum and frame length) is
copied into kept flip-flops every cycle. Its sources are final by
``EMIT_WAIT`` and hold until the next frame is decided, so the descriptor
FIFO is written from these flip-flops alone, with no state decode or adder
in front of it. Without the copy, synthesis merged the reply kind decode
behind the descriptor with the header word selects, and the merged paths
limited the core clock on the full device. The kind flags of the selects are
kept for the same reason.

The address halves of the IPv4 header checksum are added every cycle, two
cycles ahead of ``SUM``, from the station and source addresses, so ``SUM``
and ``SUM_ADD`` add two terms each. The source address holds from the copy
of the frame on, and a write of ``IP_ADDRESS`` lands at least five cycles
before the ``SUM`` step of its own reply.

The station address compares of a received frame (destination MAC, ARP
target and IPv4 destination) are formed every cycle in 8-bit slices, and
``COPY_END`` ANDs the slices. The header words they read are written at
least four cycles before ``COPY_END``. A write of ``MAC_HIGH``, ``MAC_LOW``
or ``IP_ADDRESS`` therefore reaches these compares one cycle later than the
rest of the port.

``make synth-host`` fails unless every bit of the descriptor comes from a
flip-flop and those flip-flops drive only the descriptor FIFO. On the
command processor of commit 3b94591 the check fails, with 17 of the 28 bits
from logic. ``make ooc-host`` places with seed 1 unless ``HOST_SEED`` names
another. The core and eth_tx clocks of ``host_port``, each seed run side by
side, before and after the change:

============  ===============  ==============  =================  ================
Seed          core before      core after      eth_tx before      eth_tx after
============  ===============  ==============  =================  ================
1             180.3 MHz        167.3 MHz       165.7 MHz          170.4 MHz
2             174.7 MHz        166.1 MHz       174.9 MHz          155.0 MHz
3             178.0 MHz        167.4 MHz       166.4 MHz          180.9 MHz
============  ===============  ==============  =================  ================

The targets are 160 MHz for core and 166 MHz for eth_tx. After the change
the core clock meets its target on every seed, and no path of the reply
header, the descriptor or the address compares is the worst core path of
any seed. All three are limited by one frame length check of the
classification steps (5.97 to 6.02 ns, a carry chain and five LUTs), which
the change does not touch. The eth_tx clock misses on seed 2 in the state
logic of the Ethernet transmitter, and on seed 1 before the change in the
datagram sender, neither of which the change touches.

The pin timing of the DDR cells, the PHY itself and the management
interface were not simulated against a real device model. The testbench
PHY samples and drives the pins at ideal edges.

Transmit timing
~~~~~~~~~~~~~~~

The eth_tx logic of the port is small, but synthesis of the flattened port
can chain its handshakes into eight LUTs. On commit 3b94591 the sender's
single push term, which chose between the reply stage and the buffer fetch,
reached the data buffer's release through the reply stage's pop, and seed 1
fell well below its target. Four rules keep these paths short:

* The sender keeps a send flag for each source beside ``state``. Push, the
  reply pop and the buffer release are formed from these flags, and the
  release never depends on the reply stage.
* A reply is complete when four times the level reaches its byte count, so
  the descriptor read passes one carry chain only.
* The transmitter shifts each word up a byte at a time. The CRC takes its
  byte from a register, and pad bytes take the same step from a cleared
  word.
* ``word_ready``, ``final_byte``, ``more_after_next`` and ``pad_needed`` are
  registers formed a cycle ahead from the byte counts.

The frames on the wire are the same, cycle for cycle. If you change the
sender or the transmitter, keep the bound checks in step with the flags.
``make ooc-host`` takes the seed from ``HOST_SEED`` (1 by default), and each
seed needs its own ``BUILD`` folder when seeds run side by side. With
these rules eth_tx is more than 6 % above its target on seeds 1, 2 and 3,
and seed 1 is limited by the sender's buffer read, a block RAM without its
output register. The figures of every clock before and after are in
``runs/ooc_host_1``.
