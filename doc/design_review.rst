Design review
=============

Each row is a concrete case that the plan or the design got wrong, its
severity, the fix or the reason for none, and the test or run that covers
the fix. Rows R1 to R14 were found in the plan before any design work, and
the later rows in the design, the model and the quantum study. A serious
fault breaks a requirement in normal use, a moderate one breaks it in a
fault or mode change, and a minor one costs margin or clarity only. Rows
marked open are not fixed yet and stand in the known issues of the
`specification <specification.rst>`__.

The last column names each test by its make target and by the check or
case that shows the failing case, quoted as the test prints it. A target
runs in CI unless the cell says otherwise. ``make release`` runs the
targets marked release, and you run those marked outside CI and the
release by hand. A cell that begins with None says why no test judges the
case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 26 30

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - Serious
     - Near field at 280 beams. Demand stays near 140 records per sample
       from 1 m to about 1.9 m, peaking at about 170. A FIFO of about 500
       records fed at 50 a sample would need 4,200 to 5,700, so every ping
       underflows.
     - 2,048-record FIFO, read ahead into the next ping, guaranteed share
       for the table stream, and the loader runs every table against the
       FIFO model. The rate was later raised to 150 (R17).
     - ``make test-tables``, checks "FIFO figures of the worst table" and
       "loader rejects an underflowing table". ``make test-sdram``, check
       "table stream gets 600 of every 1,000 cycles". ``make test-beam``, case
       underflow, check "ping 1 ends flagged underflow".
   * - R2
     - Serious
     - Rounding the envelope to a whole baseband sample loses 0.4 to
       0.6 dB on average and up to 2 dB on a 20 µs pulse, and truncation
       moves peaks by half a sample.
     - Interpolation between stave samples in every engine, delays rounded
       to the quantum. Measured later at 0.43 dB mean and 0.77 dB worst, so
       interpolation alone on the 10 µs grid was not enough (R15).
     - ``make test-modeltest``, test
       "test_point_target_against_exact_beamformer" (ten targets, 8-cycle
       pulse), and ``make test-tables``, check "study point meets the bar". The
       nearest-sample and 10 µs figures come from ``make qstudy-tables``
       (outside CI and the release), recorded in ``runs/delay_quantum.md``.
   * - R3
     - Serious
     - A register-driven tx reset after every pulse clears the duty
       history and grants a fresh full pulse each time. A PLL C lock loss
       and power-up do the same.
     - Limiter level outside every reset, starting at ``HMAX`` at
       configuration.
     - ``make test-tx``, checks "tx reset in mid-pulse ended the pulse", "after
       a tx reset: a 400-cycle pulse refused" and "power-up: long pulses
       refused until cool-down". ``make test-tb-duty``, checks
       "duty_later_pings_refused", "duty_pinging_after_tx_reset" and
       "duty_pinging_after_tcxo_stop" (PLL C lock loss). ``make synth-tx``
       (outside CI and the release), check "no reset reaches the level".
   * - R4
     - Serious
     - The link drops just before the sync edge of ping k. Ping k fires and
       queues its descriptor but no mark arrives, so the mark of ping k+1
       pairs with descriptor k and every later fan carries the previous
       ping's sector.
     - Ping sync carries the ping number, the board echoes it in the marked
       frame, and the core pairs by number and counts orphans.
     - ``make test-ddc``, ping tracker check "orphan descriptor 4 dropped, ping
       5 paired" (a descriptor whose mark never came). ``make test-tx``, check
       "one descriptor per ping, numbers match ping sync".
   * - R5
     - Serious
     - A dropped ping leaves last sweep's fan of its sector in the buffer,
       and a 3.2 s old fan is merged under a valid volume number. A sector
       order change in mid-sweep gives one sector twice.
     - Fan header with ping, sweep, sector and validity. The merger needs a
       valid fan of every sector from the current sweep, or abandons the
       volume. Sector order changes only at a sweep boundary.
     - ``make test-tx``, check "sectors follow SECTOR_ORDER, changed only at
       sweep boundaries". ``make test-fan``, check "256 beams header" (ping,
       sweep, sector and validity). ``make test-fan2``, merger bench with a
       stale fan, an invalid fan and a missing ping, checks "abandoned volumes
       counted" and "merged volumes bit-equal to the model".
       ``make test-modeltest``, tests
       "test_stale_fan_of_earlier_sweep_is_not_merged" and
       "test_repeated_sector_is_abandoned".
   * - R6
     - Serious
     - 150 m needs 214 ms of listening at 1,400 m/s against 200 ms at five
       pings a second, and at 1,500 m/s the last bins hold the next
       transmission.
     - Defaults kept (five pings a second, 5,000 bins of 40 µs), first
       overlapping bin in every fan header, ping period set by the host.
       The arithmetic is in the specification.
     - ``make test-modeltest``, test "test_first_overlapping_bin" (20,000
       samples and 5,000 bins give 4,996). ``make test-fan``, check "280 beams
       header" (overlap field). ``make test-tx``, check "ping period follows
       PING_SAMPLES of each ping". The listening-time arithmetic is a document
       fix with no test.
   * - R7
     - Moderate
     - A link reset alone at write pointer 37 of a 64-deep FIFO leaves the
       core reading 91 stale entries. An eth_rx reset in mid-datagram
       leaves half a command. The link domain has no PLL to reset it when
       its clock returns.
     - A reset on either side holds both FIFO pointers until both sides are
       out of reset, frame FIFOs commit whole frames, and the watchdog
       holds the link domain in reset while its clock is absent.
     - ``make test-common``, check "no stale word after either reset, order
       kept". ``make test-link``, check "no stale frame after the link reset".
       ``make test-host``, checks "eth_rx reset in mid-frame: no reply" and
       "eth_rx reset in mid-frame: command not executed".
       ``make test-clock-reset``, checks "link reset at once when its clock is
       absent" and "link held while its clock is absent". ``make test-tx``,
       check "absent link clock seen".
   * - R8
     - Moderate
     - The host rewrites a selected slot whose initial delays are loaded,
       and the next ping starts from old delays with new records.
     - A slot is writable only while idle, a write clears its commit, and
       only a committed slot can be selected.
     - ``make test-host``, checks "SLOT_WRITE while PENDING is SLOT_BUSY",
       "SLOT_WRITE while ACTIVE is SLOT_BUSY", "write clears the commit, so
       select fails" and "no slot write reached a busy slot". ``make model``
       (release, outside CI), slot pipeline invariant "selected and streamed
       slots hold checked contents".
   * - R9
     - Moderate
     - The link is lost at sample 100, the stream never ends, the spare
       bank is never loaded, and the next ping starts from stale delays.
     - The stream is flushed on a dropped ping or a lost link, and a spare
       bank that is not loaded at the boundary drops the ping.
     - ``make test-beam``, case linklost, checks "ping 0 dropped as not loaded
       with no beams", "ping 2 ends flagged link lost", "stream flushed after
       the link loss" and "ping 3 beams bit-equal".
   * - R10
     - Moderate
     - A stave that joins the aperture after 1 m keeps its 1 m delay and
       misses up to 5 decrements (112 degrees) at F-number 25, up to
       1.2 dB.
     - The initial delay of a stave is its delay where it joins the
       aperture.
     - ``make test-tables``, checks "late joins and aperture records" (a wrong
       join planted beside it must fail), "codes with growing aperture" and
       "chain peaks of aperture_1500".
   * - R11
     - Moderate
     - The link FIFO as one 1,024-bit vector needs 29 block RAMs against 8.
     - One 36-bit FIFO per lane, four words per frame, aligned in the core.
     - None judges it. ``make synth-link`` (outside CI and the release) prints
       the receiver's block RAMs (8 DP16KD) against no bar, and the synthesis
       report of ``make synth-pack`` checks only the device total of 208.
   * - R12
     - Moderate
     - Two banks of 1,120 18-bit delays in 1,024 × 18 blocks share a block
       between banks, so the bank loader fights the read-modify-write.
     - 9-bit codes with an offset of 256, one 2,048 × 9 block per bank.
     - ``make test-beam``, check "no loader or popper write met a write-back or
       clear". ``make synth-beam`` (outside CI and the release), check "at most
       104 block RAMs". No check counts the blocks of each bank.
   * - R13
     - Moderate
     - The one-fifth SDRAM target holds only on average. Early in a ping the
       table stream, fan writes, a snapshot and unpaced volume reads reach
       about 70 % of usable, and host uploads can pass 100 %.
     - The average is taken over one ping period, volume reads are paced,
       and the table stream and snapshot capture have guaranteed shares.
     - ``make test-sdram``, checks "table stream gets 600 of every 1,000
       cycles" and "snapshot capture gets 100 of every 1,000 cycles".
       ``make test-fan2``, check "gap between datagrams at least VOLUME_PACE".
       The averaging window is a document fix with no test.
   * - R14
     - Moderate
     - Ping sync and the sample clock change on the same edge, so the board
       can latch a ping on either of two samples 625 ns apart.
     - Ping sync changes on the falling edge of the sample clock, half a
       period before the edge it marks.
     - ``make test-tx``, check "ping sync changes only on the falling edge".
   * - R15
     - Serious
     - Linear interpolation between 10 µs samples loses more than rounding
       to the nearest sample, because its response is sinc² where that of
       rounding is sinc. On an 8-cycle pulse it loses 0.95 dB worst
       (1.02 dB at 280 beams) against 0.77 dB for rounding and the 0.5 dB
       bar.
     - Half-band midpoint ahead of the stave buffers and interpolation on
       the 5 µs grid, 0.38 dB worst (0.44 dB at 280 beams). The bar holds
       from 8 carrier cycles.
     - ``make test-modeltest``, test
       "test_point_target_against_exact_beamformer" (8-cycle pulse, 256 and 280
       beams). ``make test-ddc``, check "half-samples equal model halfband".
       ``make test-beam``, check "ping 0 beams bit-equal". The worst figures
       over 819 targets come from ``make qstudy-tables`` (outside CI and the
       release), recorded in ``runs/delay_quantum.md``.
   * - R16
     - Serious
     - The lanes start writing their FIFOs at the first frame end after
       training. When that end falls within the two bit periods of skew, one
       lane starts a frame earlier than the others, so popping the heads
       together keeps it a whole frame off after training, with every CRC
       good, and its eight staves are 625 ns early for good.
     - Each lane discards frames until a marked frame heads its FIFO, the
       lanes start together, and a later mark that the lanes disagree on
       starts the alignment again.
     - ``make test-link``, checks "late lane found at the next mark" and
       "stream recovered at that mark" (lane 3 one frame late).
   * - R17
     - Serious
     - On the plan's own figures (a first boundary of 280 records, then
       about 140 a sample) a full 2,048-record FIFO fed at 100 a sample
       loses 40 a sample and runs dry 1,768 / 40 = 44 samples after ``N0``, near
       1.3 m.
     - Guaranteed rate raised to 150 records a sample (600 of every 1,000
       SDRAM cycles). On the real tables the worst level is 1,646 of
       2,048 (280 beams, 1,400 m/s), and the loader model in
       ``model/sonar/loader.py`` rejects any table that would underflow.
     - ``make test-tables``, checks "FIFO figures of the worst table" and
       "loader rejects the worst table below its rate". ``make test-sdram``,
       check "table stream gets 600 of every 1,000 cycles". ``make test-fan2``,
       table checker cases "prefetch FIFO underflow" and "worst table, 280
       beams at 1,400 m/s" against the loader model.
   * - R18
     - Moderate
     - A maximum-delay constraint on a clock crossing has no effect in
       nextpnr for ECP5, so a crossing can be routed with any delay and
       still pass.
     - The routed delay of every crossing is read from the detailed timing
       report of a routed run and checked against the bounds of the
       specification, and any crossing that is not listed there or does not
       run flip-flop to flip-flop fails.
     - ``make crossings-seeds`` (release, outside CI) on every routed seed.
       ``runs/pnr_14`` records 13 passed on seeds 2, 3 and 4. In CI,
       ``make test-flowcheck`` runs the check on synthetic routed runs, checks
       "LUT into another domain's flip-flop fails" and "reset through a DCCA
       over its bound fails".
   * - R19
     - Serious
     - With sequence numbers and no sessions, a restarted host whose first
       sequence number the image has already seen is ignored, and a delayed
       duplicate from before the restart can run twice.
     - Sessions opened by ``OPEN`` with a host nonce. Commands of an old
       session get ``BAD_SESSION``.
     - ``make test-host``, checks "restarted host opens a new session", "old
       session is answered BAD_SESSION" and "delayed duplicate of an earlier
       command is not executed". ``make test-modeltest``, test
       "test_new_open_ends_old_session". ``make model`` (release, outside CI),
       the host protocol run with ``NEXT_ONLY`` false must print "command ran
       twice".
   * - R20
     - Serious
     - Without the nonce in the ``OPEN`` reply, a delayed reply to an earlier
       host's ``OPEN`` hands a new host a session whose stored reply belongs
       to the old host, and the new host's first command gets that reply.
     - The reply echoes the nonce, and a host takes only the reply that
       carries its own.
     - ``make test-modeltest``, test
       "test_delayed_open_reply_is_ignored_by_host". ``make test-host``
       compares the echoed nonce in "OPEN opens a session" and "restarted host
       opens a new session", but replays no delayed reply. ``make model``
       (release, outside CI), the host protocol run with ``CHECK_NONCE`` false
       must print "host took a session of another host".
   * - R21
     - Serious
     - The first limiter let the first pulse fire 31,744 ticks after
       configuration (8 cycles × 128 ticks × 31) instead of after a whole
       cool-down of 1,587,200 ticks.
     - Arming flag outside every reset, set when the level first reaches
       zero. No pulse starts before it is set.
     - ``make test-tx``, check "first 400-cycle pulse waits for the cool-down".
   * - R22
     - Minor
     - A ``pulse_sync`` whose source, or whose destination, is reset while
       its toggle is set reports one event that never happened.
     - ``pulse_sync`` holds each side while the other is in reset. A pulse
       sent during a destination reset, or within three source cycles after
       it, is dropped instead.
     - ``make test-common``, checks "source reset with the toggle set gives 0
       pulses" and "destination reset with the toggle set gives 0 pulses".
       ``make test-tx``, check "link losses counted in the core domain".
   * - R23
     - Serious
     - The fan writer ignores ``wr_ready`` of its FIFO. Write ``CONTROL``
       bit 10 during a ping. The FIFO holds with its level at zero, so the
       core side keeps taking bins that the FIFO drops, start entries
       included. After the reset the sdram side takes data entries with
       ``words_per_bin`` and ``bin_base`` at zero, asks for a zero-length
       chunk at word 0 and can write fan data over the header and weights of
       table slot 0.
     - The core side drops the ping whole while the FIFO is not ready and
       counts it once in ``ping_overflow``, so no header is written. The
       sdram side discards entries until a complete start sequence and
       never asks for zero words.
     - ``make test-fan``, checks "reset ping counted through ping_overflow",
       "reset ping writes nothing", "ping started just after reset header" and
       "no write outside the fan after reset".
   * - R24
     - Moderate
     - ``PING_SAMPLES`` = 20,000, ``BINS`` = 5,000. The fan writer put
       ``(20,000 − 10) >> 2`` = 4,997 into the first-overlap field, and the
       model gives 4,996, because bin 4,996 reaches input 320,000, the next
       mark. The field was also not limited to ``BINS``.
     - The field is now ``min(BINS, ceil(PING_SAMPLES / 4) − 4)``, as in
       ``model/sonar/fans.py``.
     - ``make test-fan``, checks "256 beams header", "280 beams header",
       "overflowed ping header" and "ping after overflow header", whose overlap
       fields (6, 4, 0 and 3) come from the model, the first limited to
       ``BINS``. ``make test-modeltest``, test "test_first_overlapping_bin"
       (20,000 and 5,000 give 4,996).
   * - R25
     - Moderate
     - Slot 0 is ``ACTIVE`` and slot 1 ``PENDING``, and the host selects
       slot 0 to stay on it. The host port answers ``OK`` as the interface
       says, but the slot state machine of the beam path acts only on a
       ``COMMITTED`` slot, so slot 1 stays pending and is loaded for the
       next ping.
     - The beam path returns the pending slot to ``COMMITTED`` when the
       active slot is selected and no slot is loading.
     - ``make test-beam``, slot state bench, checks "select of the active slot
       cancels the pending one", "select of the active slot during its reload
       cancels" and "select of the active slot while another loads is refused".
   * - R26
     - Minor
     - The plan's block RAM budget of 118 omits the engines' weight RAMs
       and the second copy of each stave buffer. The whole design needs
       157 of 208.
     - None needed. The budget closes with 51 blocks to spare.
     - The synthesis report of ``make synth-pack`` checks the design against
       the device (DP16KD at most 208). ``make synth-beam`` (outside CI and the
       release), check "at most 104 block RAMs".
   * - R27
     - Minor
     - The link receivers take 5,750 LUT4 equivalents against an estimate
       of 2,800, because every lane tests every bit position for a frame
       end in every cycle.
     - None needed. After its timing pass the receiver takes about 4,430,
       and the whole design takes 37,516 against 49,900 estimated (4,380
       and 36,267 on the RTL of release 2.0, commit 64c3232).
     - The synthesis report of ``make synth-pack`` checks the design against
       the device (LUTs at most 83,640). ``make synth-link`` (outside CI and
       the release) prints the receiver's LUTs against no bar.
   * - R28
     - Serious
     - The ping sequencer already crosses each descriptor into the core
       domain through its own FIFO, and the top level wrote that
       core-domain descriptor into the ping tracker's FIFO on the
       transmit clock, with no synchronizer between them, so a descriptor
       could be written torn. ``scripts/check_crossings.py``, written after
       the record of run 1, found it in run 1's routed netlist (commit
       4ee1bda, which added the check and the fix); the number of crossing
       bits was not recorded.
     - The tracker's descriptor FIFO is written on the core clock in the
       top level.
     - ``make crossings-seeds`` (release, outside CI) on every routed seed.
       ``runs/pnr_14`` records 13 passed on seeds 2, 3 and 4. In CI,
       ``make test-flowcheck``, check "LUT into another domain's flip-flop
       fails" on a synthetic routed run.
   * - R29
     - Serious
     - CAS latency 3, SDRAM pin clock 5 ns behind the controller clock,
       read data captured four edges after the READ leaves its register.
       With tAC 5.4 ns and tOH 2.5 ns the data is valid from 0.4 ns to
       7.5 ns after a controller edge, and no capture edge falls in that
       window, so every read is wrong and every table check fails with a
       CRC mismatch.
     - The pin clock lags by 7.917 ns (CPHASE 9, FPHASE 6), from the budget
       in the interface timing document, so the fourth edge falls inside the window.
     - ``make test-sdram``, checks "pin setup and hold at the chip" and "random
       traffic reads match the image" at the three delay corners, one for each
       seed. ``make test-tb``, checks "sdram_pin_timing" and
       "beams_0_bit_equal", and the phy_poll check that waits for each slot to
       commit.
   * - R30
     - Serious
     - The unit boundaries said that a mask bit of 1 "keeps the byte". The
       controller and the fan writer read that as "writes the byte" and
       the slot writer as "keeps the old byte", so every host slot write
       went out with all four DQM lines high and nothing landed.
     - A 1 writes the byte (DQM is its inverse) in every client, and the
       unit boundaries say so.
     - ``make test-tb``, the phy_poll check that waits for the uploaded slot 1
       to commit. ``make test-host``, checks "slot writes land in client 5
       memory" and "commit sees every written byte and the slot is COMMITTED",
       with the bench memory writing a byte where its mask bit is 1.
   * - R31
     - Moderate
     - The command processor chooses the reply to ``SLOT_SELECT`` from the
       slot states a few cycles before the beam path acts on it. A select
       of the active slot is answered ``OK`` while the pending slot starts
       loading in between, and the beam path then refuses it. A select of
       a ``LOADING`` slot is answered as "no change" after that slot has
       just become active.
     - The command processor passes every well-formed select to the beam
       path and builds the reply from the decision that the slot state
       machine returns (``slot_select_done`` with ``slot_select_refused``).
       It waits with no time-out, because the decision follows within eight
       core cycles and a core reset clears both sides.
     - ``make test-host``, checks "select of the active slot as the pending
       slot starts loading is SLOT_BUSY", "select of a loading slot that
       becomes active as the next load starts is SLOT_BUSY" and, swept against
       the real ``beam_stream_control``, "reply is the decision of the beam
       path". ``make mutate-host`` (outside CI and the release), mutants 12 and
       13 must be caught. ``make model`` (release, outside CI), the slot
       pipeline run with ``REPLY_FROM_DECISION`` false must print "reply to a
       select disagrees with its outcome".
   * - R32
     - Serious
     - The command processor sent ``SLOT_COMMIT`` to the checker as soon as
       the slot data and burst FIFOs both looked empty. Up to three words
       of the last burst could still be in the slot writer's output stages,
       so the checker could read the image before it was complete and
       reject a good upload with a CRC mismatch.
     - The slot writer counts the bursts that it has written in full and
       returns the count to the core in Gray code. The commit waits until
       the count equals the bursts queued.
     - ``make test-host``, check "commit sees every written byte and the slot
       is COMMITTED". That this check catches an early commit is shown by
       mutant 10 of ``make mutate-host`` (outside CI and the release).
       ``make model`` (release, outside CI), the slot pipeline run with
       ``DRAIN_BEFORE_CHECK`` false must print "check passed while writes were
       still queued".
   * - R33
     - Minor
     - Yosys adds a read-during-write bypass after every block RAM whose
       read and write addresses may be equal. After the stave buffers and
       the weight, vector and aperture RAMs of the beam path this put an
       address compare and a multiplexer behind the block RAM output on
       core paths, although no read there can meet a write of its word.
     - The bypass is removed with ``no_rw_check`` on those RAMs. Each read
       is ruled out by address (stave buffers), bank (weights and
       apertures) or sample parity (vectors).
     - ``make test-beam``, checks "every stave buffer read in use clear of the
       next writes", "no weight read in use met a load of its bank" and "no
       vector or aperture lookup in use met a write of its word", each
       requiring zero.
   * - R34
     - Moderate
     - The snapshot unit decoded its SDRAM-side busy flag from its state
       and fed the decoded value into a two-flop synchronizer. A glitch of
       the decode in the cycle of a state change can be sampled by the core
       domain as a false busy or idle.
     - The busy flag is registered in the SDRAM domain before the
       synchronizer.
     - ``make crossings-seeds`` (release, outside CI), which requires every
       crossing to run flip-flop to flip-flop. ``runs/pnr_03`` (run 4) records
       the fault. In CI, ``make test-flowcheck``, check "LUT into another
       domain's flip-flop fails". ``make test-fan2`` runs the unit but cannot
       show a decode glitch.
   * - R35
     - Moderate
     - ``PULSE_CYCLES`` accepted 1 to 400 carrier cycles, while the peak
       loss against the exact-delay beamformer exceeds 0.5 dB below 8
       cycles (0.547 dB at 7). A host could fire a pulse for which the
       fan misses the bar of the requirement.
     - The specification derives the shortest pulse, 8 cycles (20 µs),
       from the 100 kHz baseband and the 3 cm bin, and the register file
       and the model refuse shorter values with ``BAD_VALUE``.
     - ``make test-host``, checks "PULSE_CYCLES 7 is BAD_VALUE", "refused
       PULSE_CYCLES keeps its value" and "PULSE_CYCLES 8 is accepted".
       ``make test-modeltest``, test "test_register_value_limits".
       ``make mutate-host`` (outside CI and the release), mutant 11.
   * - R36
     - Serious
     - ``CONTROL`` bit 9 fed the core reset synchronizer directly, while
       the core reset clears the register that holds the bit. The reset
       then ends its own cause through an asynchronous loop, and the width
       of the pulse that sets the synchronizer is set by routing.
     - ``clock_reset`` samples the bit on the core clock and holds the
       request for 16 cycles on a register that only the lock of PLL A
       resets.
     - ``make test-clock-reset``, checks "core reset bit cleared by its own
       reset" and "core reset from its own register lasts 16 cycles or more".
   * - R37
     - Moderate
     - One-side resets of the volume merger and the snapshot unit lost or
       refused transfers: merge weights were taken and lost while either
       side was in reset, ``VOLUME_NUMBER`` lost the last volume after a
       core reset, the snapshot was not busy during a core reset, an arm
       right after a core reset was lost, and an arm after an sdram reset
       was refused until a dead capture ended.
     - Weights are refused in reset, the volume number is resent, the
       snapshot is busy in reset, an arm waits for the sdram side to be
       idle, and the core side abandons a capture once the FIFO stops
       accepting.
     - ``make test-fan2``, merger and snapshot reset benches, checks "weight
       port refuses throughout core reset", "weight port refuses throughout
       sdram reset", "volume number shown again after core reset", "arm refused
       throughout core reset", "A1 arm in the first cycle after core reset
       taken" and "C1 arm in the first core cycle after sdram reset taken".
       ``make mutants-fan2`` (outside CI and the release) plants the faults.
   * - R38
     - Moderate
     - The specification said that an eth_tx reset leaves a gap in the
       volume or snapshot numbers. A reset shorter than a read-out keeps
       the number, and the datagrams formed during the reset are lost.
     - The specification now states the datagram gap. The sdram sides of
       the merger and the snapshot unit hold while their output FIFO is in
       reset: no pass, header read, read-out request or datagram starts,
       and a datagram cut by the reset is formed again from its start, so
       only the datagrams written whole and not yet sent are lost.
     - ``make test-fan2``, checks "eleven eth_tx resets", "ten eth_tx resets",
       "every datagram written whole before a reset is lost", "first word after
       each eth_tx reset starts a whole datagram" and, in the payload FIFO
       bench, "reset erases a datagram written whole". ``make test-tb-payload``
       (release, outside CI) runs the eth_tx reset through the pins.
   * - R39
     - Serious
     - Run 5 failed the SDRAM clock on a path from a client's FIFO through
       the arbiter's ``write_take`` into the controller's command decision
       and back, so one combinational path crossed three units.
     - Requests and grants are registered in the arbiter, write data passes
       a skid buffer per client, the controller buffers the next chunk, and
       ``chunk_ready``, ``write_take`` and ``write_end`` are registers. The
       new latencies are in the SDRAM document.
     - ``make test-sdram``, checks "write: last word taken to its WRITE",
       "read: READ to first word at the client", "reads after writes see every
       word" and "registered conditions equal their expressions", on three
       seeds. The clock is met by ``make pnr-seeds`` (release, outside CI), and
       ``runs/pnr_14`` records 110.2 to 114.1 MHz against 100 MHz.
       ``make ooc-sdram`` (outside CI and the release) times the unit alone.
   * - R40
     - Serious
     - The fan writer's ``req_write`` was a register assigned only in its
       reset branch. Every RTL simulation saw it hold 1 after reset, but
       synthesis took it for a constant x and the netlist's fan writer
       asked the arbiter for reads, so no fan would reach SDRAM.
     - ``req_write`` is driven as a constant level. A scan of the RTL for
       other registers assigned a single constant found none that is used.
     - ``make test-gate`` (release, outside CI), checks "gate_fan_0_bins_equal"
       and "gate_fan_0_header_equal" of the netlist against the model.
       ``make test-gate-fault`` (outside CI and the release) shows that the
       comparison catches a planted fault of another kind (swapped multiplier
       outputs). No test repeats the scan for other constant registers.
   * - R41
     - Moderate
     - The SDRAM pin registers were reset asynchronously. A domain reset
       requested through ``CONTROL`` changed the command, address and data
       enable pins between clock edges, inside the chip's setup and hold
       window, so a write in flight could land at a wrong column.
     - The pin registers take the reset on the clock edge (``OFS1P3JX``,
       ``OFS1P3IX``), and the pins go idle at the next edge.
     - ``make test-tb-resets``, with the sdram reset written to ``CONTROL`` in
       mid-traffic, checks "sdram_pin_timing" and
       "reset_sdram_pinging_resumed". ``make pack-sdram`` (outside CI and the
       release), check "sdram_a registered in the I/O cell", which does not
       check the reset mode.
   * - R42
     - Moderate
     - The ping sequencer took projector delay writes while its tx side was
       in reset, and the crossing dropped them.
     - The delay port is closed while the tx reset, synchronized into the
       core, is asserted, and ``bus_sync`` delivers a word in flight after
       a destination reset.
     - ``make test-tb-resets-tx``, checks "delay_writes_reach_the_sequencer"
       and "reset_tx_delay_write_in_first_cycle_taken". ``make test-bus-sync``,
       checks "every word delivered once, in order" with destination resets.
   * - R43
     - Moderate
     - The datagram sender judged a reply complete from registers without a
       reset, so after reset it could compare a new reply against an old
       descriptor's word count, and a four-state simulation never replied.
     - ``reply_complete`` is qualified by the valid descriptor.
     - ``make xcheck-tb`` (release, outside CI), check "image_replied_to_host".
   * - R44
     - Serious
     - Coefficient and phasor functions indexed with a variable argument
       made synthesis build a multiplier and a shifter for each offset: 16
       extra multipliers in the beam engines and a second one in the
       half-band, and the beam path fell to 65.5 MHz out of context.
     - Every caller indexes the tables at constant offsets, and the
       generated package says so.
     - ``make netlist-ddc`` counts 12 multipliers in the down-converter and 1
       in the half-band. ``make synth-beam`` (outside CI and the release),
       check "112 multipliers, seven per engine". ``make ooc-beam`` (outside CI
       and the release) times the beam path, 138.4 MHz in ``runs/pnr_14``.
   * - R45
     - Moderate
     - A sweep whose pings used a 256-beam and a 280-beam table. The merger
       abandons it because the beam counts of its fan headers differ, but
       the model's sweep assembler stacked the eight fans without comparing
       them and stopped with an error, so no case could hold a width change.
     - The model abandons a sweep whose fans differ in beam or bin count
       from sector 0, as the merger does, and a case can give each table
       its own beam count.
     - ``make test-tb-sweep`` (release, outside CI), case ``widths_1500``,
       checks "volume_0_abandoned_leaves_a_gap",
       "volume_1_datagrams_equal" and "volume_2_datagrams_equal".
   * - R46
     - Moderate
     - The host stops pinging between sweeps, selects a table of the other
       width and sets ``RUN`` again. The spare bank already holds the old
       table, and no ping boundary comes while pinging is stopped, so the
       first ping after the restart uses the old table and the sweep that
       it starts mixes two widths and is abandoned.
     - Fixed in release 3.0. While pinging is held (``RUN`` clear, link
       down, transmit or core reset), a ``PENDING`` slot holds the run to
       the sequencer, the stream is flushed as after a dropped ping once
       the last ping has ended, and the spare bank is loaded from the
       pending slot before the run is released (interface specification,
       restart load). A select during a link outage is covered by the same
       rule, and the slot pipeline model holds the stopped state and the
       restart.
     - ``make test-beam``, slot state checks "select while stopped holds
       the run", "restart load takes the pending slot", "first ping after
       the restart takes the selected slot", "second select restarts the
       load from its slot" and "first ping after the outage takes the
       selection". ``make test-tb-restart``, cases ``restart_1400_1600``,
       ``restart_1400_1600_280``, ``restart_link_1400`` and
       ``restart_sdram_1400``, checks "restart_first_ping_on_selected_table",
       "restart_no_ping_while_held", "restart_ping_numbers_at_pins",
       "restart_every_fan_has_a_ping", "restart_select_during_outage" and
       "restart_load_cut_by_sdram_reset". ``make test-tb-sweep`` (release,
       outside CI), case ``widths_1500``, checks "ping_24_table" and
       "ping_25_table", and case ``restart_widths_1500``, checks
       "restart_complete_sweeps" and "restart_no_other_volume_sent".
   * - R47
     - Moderate
     - The SDRAM controller waited two 10 ns cycles for tRCD and tRP, built
       for 18 ns, while the testbench's SDRAM model takes the 20 ns of a
       -7 part. With the oscillator 30 ppm fast two cycles are 0.6 ps short
       of 20 ns, and the 280-beam rate run's SDRAM model faulted tRP before
       REFRESH once in 248 ms.
     - tRCD and tRP take three cycles for the 20 ns of the assumed part
       (commit 58c3269). ``T_RCD`` counts from the ACTIVE to the access as
       the controller issues it, which removed a fourth cycle that the
       access had taken after its ACTIVE. The formal properties state each
       figure in nanoseconds against the shortest clock period.
     - ``make formal-sdram`` (outside CI and the release), with copies whose
       PRECHARGE ALL is one cycle short and whose ``T_RCD`` is one cycle
       below its value, both of which must fail. ``make test-sdram``,
       checks "command timing meets the model" and "ACTIVE to first access
       takes exactly T_RCD". The top-level SDRAM model's check
       "sdram_command_timing" in every top-level case.
   * - R48
     - Moderate
     - A reset of the SDRAM domain alone skips the power-up wait, so a
       reset of one cycle right after a REFRESH brought the controller's
       initial PRECHARGE ALL inside tRFC.
     - The controller holds its first command for tRFC after any reset,
       which also covers tRAS, tRC, tWR and tRP of a row that the reset
       left open (commit 5e8f713).
     - ``make formal-sdram`` (outside CI and the release), the reset task
       with the reset free in any cycle, and a copy without the wait that
       must fail. ``make test-sdram``, check "command timing across the
       reset meets the model".
   * - R49
     - Minor
     - The full-length rate run's host script set ``RUN`` at 7.5 ms, inside
       the production duty limiter's 31 ms cool-down, once the ping grid was
       held at its shortest period. The first ping drove no output and
       counted in ``COUNT_DUTY``, as the limiter is specified to do.
     - A full-length build sets ``RUN`` at 32 ms (commit ee8e807). The
       image is unchanged.
     - ``make test-tb-rates`` (release, outside CI), checks
       "tx_0_within_one_tick" and "counter COUNT_DUTY", which failed in the
       release run on commit 0623731 and passed in the release 2.0 run on
       commit 30c648d.
   * - R50
     - Minor
     - The specification said that the fan of a ping dropped by the fan
       writer is never closed. A ping dropped for room still queues its end
       entry, so its fan is closed with the valid flag clear. Only a ping
       refused while a reset holds the bin FIFO leaves its fan open. No case
       had reached the room limit at 280 beams.
     - The specification states both outcomes. The case
       ``fan_stall_1400_280`` holds the fan writer off the SDRAM from the
       testbench until the bin FIFO reaches its 280-beam room limit.
     - ``make test-tb-280`` (CI), checks "fan_stall_ping_dropped_for_room",
       "bin_fifo_room_rule" and "bin_fifo_kept_eight_spare_entries".
   * - R51
     - Minor
     - The SDRAM document derived at least 139 words of snapshot capture in
       any 1,000 cycles, but 128 were measured. The table stream keeps
       every slot while its credit stays positive, which the derivation
       left out. The 100 words of the specification still hold, but only
       for the table stream's 256-word reads.
     - The derivation counts the controller's cycles (commit cbb595f). The
       arbiter now puts client 2, asking with credit, ahead of client 0 once
       four chunks have been taken since its last one, so client 2 waits at
       most 174 cycles with credit and receives at least 128 words in any
       window, for any read length of the table stream and with its credit
       at the limit too. Client 0 keeps at least 603.6 words for the table
       stream's 256-word reads.
     - ``make test-sdram`` (CI), checks "table stream holds at most 61.6
       words of credit", "snapshot capture waits at most 174 cycles with
       credit" and "snapshot capture gets 100 of every 1,000 cycles, short
       table reads".
   * - R52
     - Minor
     - Seed 1 of the release 2.0 netlist misses core at 117.0 MHz on the
       command processor's state decode into the reply header words, and
       the committed seed's worst core path (122.5 MHz) is of the same kind.
       Giving the 352 header flip-flops a step flag of their own took the
       decode off those two seeds, but the whole placement moved and only
       one seed of four met every clock (run 28, on the working tree of
       commit 30c648d with the change applied).
     - None in the RTL. The change is kept as a patch beside the run's
       record and is not committed. Seed 1's figure stays a known issue
       after three different changes for the command processor.
     - ``make pnr-seeds`` (release, outside CI), the seed table of the
       committed seed and the three others, each read against every
       clock and hold.
   * - R53
     - Serious
     - Stop after ping k, select slot B and set ``RUN``. The stream has
       already loaded the spare bank from slot A and is streaming ping
       k+1's records with the record FIFO full, and a load starts only from
       the idle state, so B is never loaded and pinging stalls once
       boundaries are skipped. A load forced in that state would bind A's
       queued batch to a ping that runs B's initial delays.
     - A select while pinging is held flushes the stream as after a dropped
       ping (reader, record FIFO and queued batch cleared) once the last
       ping has ended, and the normal load then takes the pending slot
       (``beam_stream_control``, ``select_restart``).
     - ``make test-beam`` (CI), slot state checks "no restart flush before
       the settling wait", "restart load takes the pending slot" and "no
       restart flush while the expander forms a ping"; ``make
       test-tb-restart`` (CI), case ``restart_1400_1600``, whose select
       comes while the last ping is still formed, check
       "restart_first_ping_on_selected_table"; ``make model`` (release,
       outside CI), the held configuration of the slot pipeline model.
   * - R54
     - Serious
     - ``RUN`` is set shortly before an announcement point. The sequencer
       fires on ``RUN``, link and core state alone, so the projectors fire,
       the ping number advances and sweep position 0 is used while the core
       skips the ping for a bank that is not loaded. The merger then
       abandons the sweep, the loss that the restart load was meant to
       remove.
     - The run that reaches the sequencer, through the existing settings
       crossing, is held low from the select until the spare bank holds the
       selected slot (``run_hold``), so no boundary is skipped.
     - ``make test-beam`` (CI), slot state checks "select while stopped
       holds the run", "run held while the restart load runs" and "run
       released once the spare bank holds the selected slot"; ``make
       test-tb-restart`` (CI), checks "restart_no_ping_while_held" and
       "restart_ping_numbers_at_pins"; ``make model`` (release, outside
       CI), the mutant without the hold fails
       "first ping after the hold missed the table selected when it
       resumed".
   * - R55
     - Serious
     - The link is lost while ``RUN`` is set and the host selects B during
       the outage. The flush at link loss reloads the spare bank from A at
       once, so the first ping after retraining uses A, the fault of R46
       again. A transmit reset does the same.
     - The restart load applies whenever pinging is held (``RUN`` clear or
       the link lost, which a transmit reset shows as well), not only at
       the ``RUN`` edge.
     - ``make test-beam`` (CI), slot state checks "select during the outage
       holds the run", "restart load during the outage takes the pending
       slot" and "run released after the outage once the selection has
       loaded"; ``make test-tb-restart`` (CI), case ``restart_link_1400``,
       check "restart_select_during_outage".
   * - R56
     - Serious
     - A confirmed working word of 55 and then an eth_rx reset. The DELAYF
       has no reset but ``LOADN``, so the cells stay at 55 while a
       controller whose count restarts at 39 steps them 16 taps further, to
       71. Each further reset adds 16 taps, and the clean window is only
       57 to 68 taps wide, so the second or third reset cuts the host off
       until a power cycle.
     - ``LOADN`` is held low through every eth_rx reset, which returns the
       cells to 39 together with the count, and the controller then steps
       from 39 to its target (``rx_delay_control``).
     - ``make test-host`` (CI), check "three eth_rx resets, one in a trial:
       LOADN low, cells at 39, then back at their word"; ``make
       mutate-host`` (outside CI and the release), mutant "receive delay
       cells not loaded in an eth_rx reset".
   * - R57
     - Serious
     - ``make pack`` runs ``ecpbram`` on the routed configuration to write
       the identity words, but the place-and-route verdict seals that file,
       so every pack fails. Patching an unchecked copy instead would pack a
       configuration that no run judged.
     - ``make pack`` patches a copy, checks that it differs from the sealed
       file only in the identity block RAM's initial values, records both
       digests, packs the copy and reads the words back from the bitstream.
     - ``make test-flowcheck`` (CI), checks "make pack passes on the probe",
       "sealed configuration left as it was", "unpatched copy fails" and
       "bitstream without the identity words fails the read-back".
   * - R58
     - Moderate
     - A working word of 55 is confirmed, and one ``WRITE`` sets
       ``CONTROL`` bit 11 and then ``RX_DELAY_TRIAL`` to 55, so the trial
       starts while the eth_rx domain is in reset. The core's copy of the
       cell state keeps the word of before the reset (target and count 55),
       masked only while the core copy of the receive FIFO hold is set, and
       that hold releases before the first word sent after the reset
       arrives. At 7 of 8 clock phases the old word is live for one core
       cycle while the cells are at 39, so the trial counts start as the
       cells step from 39 to 55 and ``RX_DELAY`` reads settled at 55.
     - The core takes the cell state as live only from the first word
       delivered after its copy of the hold releases (``host_port``,
       ``rx_delay_alive``).
     - ``make test-host`` (CI), checks "trial counts start only once the
       cells hold 55 again after the eth_rx reset" and "RX_DELAY never
       reads settled at a word that the cells do not hold after the eth_rx
       reset", eight clock phases; ``make mutate-host`` (outside CI and the
       release), mutant "cell state of before an eth_rx reset taken as
       live".
   * - R59
     - Moderate
     - A long core reset during a trial, such as a loss of PLL A. The
       target crossing is offered a word again in the first cycle after
       the reset, so the zero that should mark the target unknown is never
       delivered, and the eth_rx side keeps the trial word through the
       reset. The cells go on stepping toward an unconfirmed trial word
       for as long as the reset lasts, although the working word after it
       is 39.
     - The eth_rx side takes the target as known only from the first word
       delivered after its copy of the hold releases, and while the target
       is unknown the controller steps the cells to the built-in word
       (``host_port``, ``rx_delay_control``). The interface specification
       states that the cells step to 39 during a core reset.
     - ``make test-host`` (CI), checks "long core reset in a trial: cells
       step from the trial word to 39 while the reset lasts" and "eth_rx
       side never takes the trial word as known after the core reset
       asserts"; ``make mutate-host`` (outside CI and the release), mutants
       "target of before a core reset kept as known" and "cells keep their
       word while the target is unknown".
   * - R60
     - Minor
     - The interface specification said that ``TRIAL_GOOD`` counts frames
       received while the cells held the trial word. The RTL counts from
       the first cycle in which the cells hold it until the trial ends, so
       frames received while the cells step back after an eth_rx reset are
       counted, and ``TRIAL_BAD`` counts frames with ``RX_ER`` and receive
       FIFO overflows as ``COUNT_RX_BAD`` does.
     - The register rows and the trial rules state the interval and the
       frames that each count takes, as the RTL counts them.
     - ``make test-host`` (CI), checks "frame received while the cells
       step back after an eth_rx reset counts in TRIAL_GOOD" and
       "TRIAL_BAD counts the two bad frames and the frame with RX_ER, as
       COUNT_RX_BAD does".
   * - R61
     - Minor
     - ``make crossings`` checked the receive delay crossings only as the
       core and eth_rx domain pairs, which the frame FIFOs also cross, so a
       netlist without one of the three crossing cells still passed.
     - The check names ``delay_target_cross``, ``delay_state_cross`` and
       ``rx_good_cross`` and fails unless it finds routed nets into each,
       and into the handshake return of both ``bus_sync`` cells.
     - ``make test-flowcheck`` (CI), checks "run without the receive delay
       cell state crossing fails", "run without the receive delay target
       word crossing fails" and "run without the receive good-frame event
       crossing fails".
   * - R62
     - Moderate
     - Stop in mid-sweep, select a table and reset the sdram domain during
       the restart load. The merger learns of the sweep that the stop cut
       short only when the next sweep's first fan differs from the sweep
       it tracks, and the sdram reset clears that record, so
       ``COUNT_ABANDONED`` stays 0 and the missing volume shows in no
       counter. An sdram reset during the last ping of a sweep loses the
       count the same way, found by reading only.
     - The merger keeps its record of the open sweep (``tracking``,
       ``track_sweep``, ``track_sector``, ``track_position``) outside the
       sdram reset, set only at configuration and by closed fans.
     - ``make test-fan2``, merger reset bench, check "sweep cut in its last
       ping by the sdram reset counted once", which the RTL before the fix
       fails (0 counted); ``make test-tb-restart`` (CI), case
       ``restart_sdram_1400``, and ``make test-tb-resets-tx`` (CI), case
       ``resets_sweep_end_1500``, each reading ``COUNT_ABANDONED`` through
       the pins once the first fan of the next sweep has closed.
   * - R63
     - Moderate
     - A host in session 1 sends a ``WRITE``, and a core reset follows
       (``CONTROL`` bit 9 or a loss of lock of PLL A). The reset cleared
       the session number, so the next ``OPEN`` was given session 1 again,
       a delayed copy of the ``WRITE`` ran in the new session, and the new
       session's first command was answered with that copy's stored reply.
     - The session number is held in flip-flops that only configuration
       initializes, and only an ``OPEN`` with a new nonce loads it
       (``command_processor``). The reset still closes the session, and the
       interface specification states the number after a core reset.
     - ``make test-host``, checks "OPEN after a core reset takes the
       previous session plus one", "delayed copy from before the core reset
       is BAD_SESSION" and "OPEN after two core resets in a row takes the
       previous session plus one". ``make synth-host`` (outside CI and the
       release), checks "commands.session has no set or reset input" and
       "commands.session starts at zero at configuration". ``make
       test-tb-commands``, a second simulation through the pins with a
       ``CONTROL`` core reset, fourteen core resets in a row and a stop of
       the 25 MHz oscillator, every ``OPEN`` judged by a
       ``phy_new_session_<n>`` check.
   * - R64
     - Moderate
     - The link is lost after the mark of ping k and before its first
       sweep. The half-sample stream stops until the next mark, so the
       start of ping k+1 overtook ping k and replaced its waiting
       descriptor. Ping k fired but had no fan and no count.
     - The expander writes the record of an overtaken ping at once and
       closes the ping with start and end markers and no beams at the first
       down-converter output after the running ping has ended. Two
       overtaken pings can wait, and a third is given up.
     - ``make test-beam``, case linkpending, check "ping 2 overtaken before
       its first sweep ends flagged link lost with no beams". ``make
       test-tb-restart``, cases ``outage_early_1400`` and
       ``outage_lane0_1400``, checks "outage_one_header_written_per_ping",
       "ping_0_one_fan" and "ping_0_fan_link_lost". Each case failed 3
       checks on the RTL before the fix.
   * - R65
     - Serious
     - Each layer of a volume made its own pass over every sector with a
       nonzero weight. With the 34 overlapping weights of
       ``merge_reads_1500`` each fan word was read 4.25 times on average,
       and with every weight set 8 times, so the merger's 12.8 MB/s of the
       SDRAM budget rose to as much as 102 MB/s against the 68 MB/s target.
     - The volume is merged bin pair by bin pair. The pair's words of all
       eight fans are read once into a pair buffer, and layers 0 to 7 are
       formed from it. The datagram order, the model and the interface
       specification follow.
     - ``make test-tb-280``, case ``merge_reads_1500``, checks
       "volume_fan_words_read_once" and "volume_0_datagrams_equal".
       ``make test-fan2``, merger bench, checks "overlapping weights read
       each fan word once", "every weight nonzero reads each fan word once"
       and "merged volumes bit-equal to the model".
   * - R66
     - Moderate
     - ``STATUS`` took SDRAM ready (sdram domain) and the three PLL lock
       outputs (no clock) into one capture flip-flop that fed the read
       multiplexer, so a read that met a change could return a bit resolved
       from a metastable flip-flop. ``scripts/check_crossings.py`` passed
       it, because it skipped clockless sources and judged only the driver
       and sink of a crossing.
     - The four bits pass a two-stage ``sync_bits`` in the core domain,
       with their rows in the crossing table. The check fails a first
       destination flip-flop that drives anything but its next stage, a
       clockless source into any flip-flop but a ``sync_bits`` first stage,
       and a cross-domain reset outside the named ``reset_sync`` chains. It
       also judges the synthesized netlist inside ``make synth``.
     - ``make test-flowcheck``, checks "single capture flip-flop into logic
       fails", "PLL LOCK into a core flip-flop fails", "status bits captured
       once fail" and "reset net named reset or hold into another
       flip-flop's LSR fails". ``make synth-pack`` runs the check on the
       synthesized netlist of the whole design.
   * - R67
     - Moderate
     - Lane 3 alone goes silent 60 µs after the mark of ping k (k ≥ 1). It
       loses lock, and the lane aligner starts again, so no half-sample
       arrives until lane 3 has locked again and the next mark has arrived.
       The watchdog watches lane 0 alone, so the link is not lost and
       pinging goes on. Ping k is overtaken by ping k+1 and closes with no
       beams and the link lost flag clear, which the documents did not
       allow. The last sweeps of ping k−1 still needed half-samples from
       after the stop, because the output numbers carry on across the gap,
       so its last bins are formed from the zero outputs of the restarted
       down-converter and the echoes of ping k+1. Nothing flags ping k−1,
       and with ``BINS`` at ``PING_SAMPLES`` / 4 its fan is closed valid
       with those bins.
     - The specification, the unit boundaries and the interface
       specification state that a realignment without a link loss also
       overtakes the waiting ping, and that its fan closes invalid with the
       link flags gathered up to the overtaking start. The fault of ping
       k−1 is open. Its fix would flag the running ping when the aligner
       starts again, as a link loss does.
     - None judges a realignment without a link loss, because every
       outage case silences lane 0, alone or with the others. The overtaken ping of a link
       loss is judged by ``make test-tb-restart``, case
       ``outage_lane0_1400``, check "ping_0_fan_link_lost".
   * - R68
     - Minor
     - An sdram reset while a volume is sent, which at the default
       ``VOLUME_PACE`` takes over 0.8 s, half of a sweep. The rest of the
       volume is lost with its fan header datagrams and the datagram with
       flag bit 2, ``COUNT_ABANDONED`` does not count it and
       ``VOLUME_NUMBER`` does not advance. The interface specification said
       none of this, and the specification's merger reset table could be
       read as counting the volume.
     - The sdram row of the interface specification's reset table states
       what the host sees of a cut volume and of a volume queued but not
       started, which is lost whole. The merger cell of the specification
       separates the cut volume from a sweep whose ping the reset drops.
     - ``make test-fan2``, merger reset bench, checks "volume 4 sends a
       prefix and stops at the sdram reset" and "at most the datagram in
       flight is cut". No test judges a queued volume, or
       ``COUNT_ABANDONED`` and ``VOLUME_NUMBER`` after the cut.
   * - R69
     - Minor
     - The specification's block RAM table listed the volume merger at 5
       blocks and the design at 155. The pair buffer of R65 adds 5, and
       ``synth_ecp5`` maps ``volume_merger`` to 10 DP16KD on commit 17c5006
       against 5 on commit 740e4f6 (LUT4 1,389 to 1,492, flip-flops 1,853
       to 1,946).
     - None needed in the RTL, since 160 of 208 blocks leave 48. The merger
       row names the pair buffer and 10 blocks, and the total is the
       earlier whole-design figure plus 5 until the whole design is
       synthesized again.
     - ``make synth-fan2`` (outside CI and the release) prints the merger's
       cells against no bar. The synthesis report of ``make synth-pack``
       checks only the device total of 208.
   * - R70
     - Moderate
     - A transmit reset (PLL C out of lock) during sweep 0, after the fan of
       position 2 has closed. Sweep numbers start again at 0, and the
       merger compares sweep numbers only, so the first fan of the new
       sweep 0 looks like the old sweep. The cut sweep is never counted in
       ``COUNT_ABANDONED``, and the new sweep takes its first sector and
       position from the old sweep's first fan, so the first ping field of
       its datagrams is wrong if ``SECTOR_ORDER`` changed in between.
     - Open. The merger would need to learn of a transmit reset, or to
       compare more than the sweep number.
     - None judges it, because no case resets the transmit domain inside
       a sweep that the merger tracks and then reads ``COUNT_ABANDONED``.
   * - R71
     - Minor
     - The fan header of a ping overtaken before its first sweep was not
       specified. The ping forms no beams, and the expander keeps its beam
       count output for such a ping, so the header carries the beam count
       of the last ping formed before it, beside the slot of the spare bank
       and that slot's table identifier. The interface specification said
       that the fan header gives the beam count of the ping's table, and
       neither its link watchdog nor its fan header section described this
       fan.
     - The fan header section of the interface specification describes the
       fan of an overtaken ping and its fields, and the unit boundaries
       state when ``beam_count`` changes.
     - None judges the beam, slot and table fields of that fan. ``make
       test-tb-restart`` judges only its valid and link lost flags.
   * - R72
     - Moderate
     - A host in session 1 has a ``WRITE`` with sequence number 1 executed
       and its reply lost. The FPGA is configured again, the host opens
       session 1 again, and a delayed copy of the old ``WRITE`` arrives. It
       runs a second time, and the host's new command 1 gets the old
       stored reply.
     - Open. The number starts at zero at every configuration, and no
       state of the image survives one. A fix needs a first session number
       that differs between configurations.
     - None judges it, because no testbench configures the FPGA twice.
   * - R73
     - Moderate
     - An sdram reset after the fan writer has queued a ping's end entry
       and before that fan's header is written. The reset empties the bin
       FIFO and returns the sdram side to its first state, and only a push
       refused during a ping was counted, so the fan was lost with no
       count. The window runs for about 1.7 µs after the ping's last bin,
       about 150 µs into the next ping, and longer while bins wait in the
       FIFO.
     - The core side counts the end entries queued from pings not already
       counted, less the fans closed from them, which the sdram side
       signals by a toggle outside its reset. When the core side's copy of
       the reset releases, each fan still queued pulses ``ping_overflow``
       once (``fan_writer``).
     - ``make test-fan``, checks "reset a counts" to "reset g counts", with
       resets at queued bins, the end entry, the header request, the
       header, the close and two whole pings. ``make test-tb-resets-tx``,
       case ``resets_fan_tail_1500``, checks "fan_tail_reset_0_in_tail",
       "fan_tail_headers_written" and "fan_tail_fans_closed", with
       ``COUNT_DROPPED`` read as 4 through the pins.
   * - R74
     - Minor
     - The first form of R73's count also counted a ping dropped for its
       unloaded bank when a reset lost its fan, although the beam path
       counts that ping in ``COUNT_DROPPED`` already, so it counted twice.
     - End entries and closes of pings not loaded are left out of the
       count on both sides, as for pings dropped for room.
     - ``make test-fan``, check "reset h counts".
   * - R75
     - Moderate
     - An sdram reset after words 0 to 2 of a fan header are written and
       before the close. Words 3 to 7 remain from the fan two sweeps
       before in the same slot and pass the merger's header check when the
       configuration has not changed, so the sweep is merged although its
       fan counts in ``COUNT_DROPPED``, with that older fan's overlap bin
       and table identifier. A reset in the cycle after a sweep's last
       fan closes can clear the close before the merger sees it.
     - Open. Writing the sweep word last would make a cut header fail the
       check.
     - None judges it. No case places a reset inside a header burst with
       the merger judging the sweep.
   * - R76
     - Minor
     - The bin FIFO's hold asserts asynchronously, so an sdram reset can
       lower ``wr_ready`` inside the setup window of the fan writer's core
       flip-flops. In the cycle of an end entry's push, the refusal and the
       queued-fan count can then disagree, and the ping counts twice or not
       at all.
     - Open. Deciding the fate of the end entry in one flip-flop and
       deriving both counts from it would remove the disagreement.
     - None judges it, since a simulation has no setup window.
   * - R77
     - Minor
     - A ping start reaching the fan writer in the one core cycle where an
       sdram reset refuses the previous ping's end entry. The ping start
       has priority over the refusal, so the previous ping counts nowhere.
     - Open. It needs an overtaken ping's start and end, which come close
       together, to meet a reset in that cycle.
     - None judges it, because no case aims a reset at that cycle.
   * - R78
     - Moderate
     - A core reset while the fan writer's sdram side holds words of an
       unfinished bin in its head stage, or has asked for or is writing a
       bin segment. The reset empties the bin FIFO but neither the head
       stage nor the sdram side's ping state, so stale words count towards
       the next segment, which then waits for ever on the next ping's start
       entry. No fan closes after it and every later ping is dropped for
       room, until an sdram reset.
     - The sdram side sees the core reset through a ``sync_bits``. While it
       does, the head stage takes nothing and gives up its entries, the
       ping in hand ends, and a segment asked for or being written is
       finished with ``wr_mask`` 0. The end entry leaves the FIFO when it
       is taken, so a fan in its header still closes (``fan_writer``).
     - ``make test-fan``, cases core i to vi, with a watchdog on the next
       fan's close. ``make test-tb-resets-tx``, case
       ``resets_core_bins_1500``, a core reset while bin 14 of ping 3
       waits in the FIFO and one while bin 43 is written, four valid fans
       after the host opens again and ``COUNT_DROPPED`` 0.
   * - R79
     - Moderate
     - The first ping of a phase. After a core reset the half-band counted
       its outputs again and wrote no half-sample before index 6, so
       half-samples 0 to 5 of every stave buffer kept their values from
       the ping that the reset cut. The sweep of beam sample 0 reads index
       4 and 5 wherever a delay code is below 64, so sample 0 of the edge
       beams carried stave data from about 0.1 to 0.4 ms before the reset
       into bin 0 of the fan. The midpoints of lead outputs 3 to 5 were
       also formed from the filter formula, so after every phase set the
       first sweeps read output 0 onwards in half-samples that the model
       reads as zero.
     - The down-converter flags its six lead outputs (``bb_lead``). The
       half-band writes both half-samples of every lead output as zero,
       the midpoint cleared in its register, and does so even before eight
       outputs have arrived after a reset, without ``half_ready``
       (``halfband``). The 12 half-samples before output 0 of every phase
       are then zero in every stave buffer.
     - ``make test-ddc``, checks "both half-samples of every lead output
       written once as zero" and, after a reset in mid-stream, "stave
       buffer addresses 0 to 11 overwritten with zero after the core
       reset before half-ready 10". ``make test-tb-resets-tx``, cases
       ``resets_core_stale_1500`` and ``resets_core_stale_1500_280``,
       checks "core_stale_ping_4_bins_zero" and "ping_0_beams_bit_equal".
       ``make probe-resets`` (outside CI and the release), probe
       ``stave_epoch``.
   * - R80
     - Moderate
     - A merger or snapshot datagram cut by an sdram reset after all but
       its last word have crossed the payload FIFO. The eth_tx side keeps
       its state, shows the next datagram's descriptor in place of the
       missing word with ``payload_last`` set and data 0, and the sender
       counts it as the last word, so the cut datagram leaves with its
       last word zero.
     - Open. The FIFO's read side could pad a cut datagram short of its
       length, so the sender drops it.
     - ``make probe-resets`` (outside CI and the release), probe
       ``cut_datagram`` fails on this RTL.
   * - R81
     - Moderate
     - A table check cut by a core reset. The checker's sdram side runs
       on, and its report, tagged only with the slot, answers the next
       ``SLOT_COMMIT`` of the same slot. A slot can read ``COMMITTED`` on
       an image that the new check has not read, or ``REJECTED`` with the
       old reason.
     - Open. The sdram side could learn of the core reset and drop the
       report of the cut check.
     - ``make probe-resets`` (outside CI and the release), probe
       ``checker_reset`` fails on this RTL.
   * - R82
     - Moderate
     - A merge weight lost to an sdram reset in the cycle after it reaches
       the merger's sdram side. The crossing has already acknowledged it,
       so it is not delivered again, and volumes are merged with the old
       weight while ``MERGE_WEIGHT`` reads the new one.
     - Open. Holding the arrived weight outside the sdram reset until it
       is written would keep it.
     - ``make probe-resets`` (outside CI and the release), probe
       ``merge_weight`` fails on this RTL.
   * - R83
     - Moderate
     - The transmit sequencer's copy of ``RUN`` for 2 to 3 tx cycles after
       a core reset releases, before the cleared ``RUN`` crosses. An
       announcement point in those cycles fires a ping with ``RUN`` clear,
       which the core then drops as not loaded. The chance is about 3 in
       10 million per core reset at 20,000-sample pings.
     - Open. The sequencer could clear its copy while it sees the core in
       reset.
     - ``make probe-resets`` (outside CI and the release), probe
       ``run_shadow`` fails on this RTL.
   * - R84
     - Moderate
     - Fan headers left in SDRAM from before a tx reset or a configuration.
       Sweep numbers start again at 0, and the merger's header check
       (magic, sweep, beams, valid flag, bins) is the only test of
       freshness. A fan of the new sweep lost without a header, for
       example to an sdram reset in its ping, leaves the old header of
       that sweep number, which passes, so the volume is sent with one
       stale fan and not counted in ``COUNT_ABANDONED``. It shares its
       cause with R70.
     - Open.
     - None judges it. Found by reading, not simulated.
