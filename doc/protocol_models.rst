Protocol models
===============

Two Murphi models check the ordering and ownership rules of the host port
before and alongside its RTL. ``make model`` generates each verifier with
rumur, compiles it with ``gcc -O2 -mcx16`` and runs it, and then runs each
model once more with one rule broken to show that the properties catch it.
The target is not part of CI. A run that takes longer than five minutes
fails. The verifiers run on four threads, and a run that must find an
error on one. The times below are from such a run while other jobs shared
the machine.

Host command protocol
---------------------

``model/murphi/host_protocol.m`` holds one host, a network that loses,
duplicates and reorders datagrams in both directions (two in flight each
way), and the command processor with its session, sequence and stored
reply. The host may restart at any time with a new nonce, and it reopens
a session when it is answered with ``BAD_SESSION``. Commands are two
abstract opcodes, so a reply taken for the wrong command is seen. The
model checks that no command runs twice, that commands run in their
sequence order and only as issued, that a host takes a reply only for a
command that ran exactly once in a session that it opened itself, and that
from every state the host can still get an answer.

The model is cut to three session numbers, three nonces and two commands a
session. It leaves out the slot effects of the commands (they are in the
slot pipeline model) and wrap-around of the 16-bit session and sequence
numbers.

=========================================  ===================================
Run                                        Result
=========================================  ===================================
As designed                                No error, 8,557,791 states, 68 s
Host takes any ``OPEN`` reply              "host took a session of another
                                           host"
Device runs any number but the last        "command ran twice"
=========================================  ===================================

The first counterexample is the reason why the ``OPEN`` reply echoes the
nonce. A host restarts and sends ``OPEN``, and the delayed reply to the
previous host's ``OPEN`` arrives first. Without the nonce the new host
takes that session, its first command repeats the sequence number of the
old host's last command, and it gets the old stored reply as if its own
command had run. The second counterexample is the delayed duplicate of an
earlier command that runs again after a later one, which is why only the
next number is executed.

Slot pipeline
-------------

``model/murphi/slot_pipeline.m`` steps the slot state machine of the beam
path one core cycle at a time, with the slots as a scalarset of three. A
request passes the command processor's register and the beam path's hit,
wait and taken registers. Each decision is formed from registers on the
states that the decision being applied leaves, and applied in the next
cycle, with the RTL's flag equations. Ping boundaries, abandoned loads,
the expander's registered swap and drop, the write FIFO and the table
checker are modelled around it.

Pinging can be held (``RUN`` clear, link down, or the transmit or core
domain in reset) and released at any step. The run reaches the ping
sequencer only once the spare bank holds the selected slot, and the
sequencer then announces pings whose boundaries reach the beam path some
cycles later, one at a time. Pinging counts as held until the run has
been passed on. While it is held and a slot is ``PENDING``, a stream that
has loaded or is loading or reading another table is flushed as after a
dropped ping, and the normal load then takes the pending slot. A second
select, another hold or a link loss or SDRAM reset during that load can
come at any step. The last release of the hold may be marked final, after
which no hold and no link loss or SDRAM reset comes, so that the liveness
check below cannot count on a fault or on ``RUN`` toggled by the host to
restart the stream.

The model checks that at most one slot is active, pending or loading and
that the registers agree with the states; that a selected, loaded or read
slot holds checked contents with no write queued; that every applied
decision was formed on the states it is applied to, that no event is lost
under a decision and that a returned request is never merged with another
of its kind; that the reply to a select matches its outcome; that every
request is answered 4 to 8 cycles after its valid; that no ping fires
while a slot selected during a hold is still pending; that the first ping
after the run is passed on fires on the table selected at that moment,
from a loaded spare bank, unless a link loss or SDRAM reset comes before
it; that from every state every commit and selection can complete with
pinging running; and that after the final release pinging resumes.

The model runs in two configurations, because together they would take
far longer than five minutes. The first has every command and no hold, so
the run is passed on once and pings come at any step, as before the hold
was added. The second (``HOLD_PINGING``) has the hold and the restart, and
starts from three committed slots with selects as the only command.

==========================================  ==================================
Run                                         Result
==========================================  ==================================
As designed                                 No error, 242,570 states, 77 s
Check starts while writes are queued        "check passed while writes were
                                            still queued"
No second write check in the state machine  No error
Reply from the states seen by the command   "reply to a select disagrees with
processor                                   its outcome"
Decision formed on the registered states    "decision applied to states other
alone                                       than those it was formed on"
As designed, pinging held and resumed       No error, 47,281 states, 12 s
Run passed on as soon as the hold lifts     "first ping after the hold missed
                                            the table selected when it
                                            resumed"
No flush and reload while held              "pinging resumes after the last
                                            hold" violated
Held only while the hold is set             "pinging resumes after the last
                                            hold" violated
==========================================  ==================================

The first broken run is the reason why a ``SLOT_COMMIT`` waits until every
earlier ``SLOT_WRITE`` has landed. The second shows that the second write
check is still redundant. The third is design review R31: a select of the
active slot, while another slot is pending, is answered ``OK`` from the
states that the command processor saw, the load of the pending slot then
starts while the select sits in its first register, and the beam path
refuses it. The fourth is why each decision is formed on the states left
by the decision applied in the same cycle: formed on the registered states
alone, the decision of a write of slot 0 put slot 1 back into
``CHECKING`` one cycle after its check result, and the result was lost.
With the applying limit set to seven cycles the model fails with "request
not applied in time", so the eight-cycle bound is reached, when a ping
boundary falls in one applying cycle and an abandoned load in the next.
The fifth broken run is design review R54. In its shortest counterexample
the first slot is selected while pinging is held, and ``RUN`` is set in
the cycle in which the select is applied. The run is passed on at once,
and the first ping comes before the load of the slot has started, so that
ping is dropped while the projectors fire. The sixth is design review R53,
the rule of release 2.0 with the run held back. A slot selected while
pinging is held stays pending behind a spare bank that holds the old
table, no load can start, and the run is never passed on.

Writing the model settled these rules. ``SLOT_WRITE`` and ``SLOT_COMMIT``
get no answer from the beam path, so the command processor must not check
its next slot command until 8 cycles after its previous request (it takes
more than 20). A check result must reach the beam path after its commit
has been applied, at least 6 core cycles after ``slot_commit_valid``; the
checker's two crossings take about 10 or more, which the model assumes and
does not prove. Requests of the host and the checker that are returned
together are decided at once, the check result last, and a select merged
with the check result of its own slot is refused, so the order between the
two sources is free. One check runs at a time, so a second commit is
refused; selecting the active slot cancels a pending selection but is
refused while another slot is loading; and selecting a slot that is
already pending or loading is accepted without change.

The hold settled three more rules. The test that lets the run through
must be formed from the next states of the stream and the spare bank and
not from their registers. The loaded flag is cleared one cycle after a
boundary swap and stays set until a flush has finished, so a test on the
registers let the run through just before the spare bank was emptied, and
the first ping after the hold was dropped. Pinging counts as held until
the run has been passed on, and not only while ``RUN`` is clear, the link
is down or a domain is in reset. The last broken run shows why. A select
made after ``RUN`` was set but before the load had finished stays pending,
because the spare bank already holds the slot that was loading, and the
run is never passed on. While no slot has been active the run is passed
on at once, so the image pings and drops every ping as before.

A ping announced before a hold still ends after it in the model, so its
boundary can meet the flush and the reload. The check on the first ping
after the hold does not cover that ping, and the interface specification
must state its outcome.

To stay under five minutes the model leaves out the fourth slot and the
second write in flight, allows one ``REJECTED`` slot at a time, drops the
64-cycle settle and the start state of the stream, has no
``command_valid`` interlock in the command processor and never a busy
reader at a load start, keeps ping boundaries two cycles apart, restarts
the link or reader only while the spare bank is loaded or, while pinging
is held, during a load, answers a check only after its commit is applied,
checks the next command no sooner than the cycle after the previous
request is applied, and has no error or reason registers and no reset.
The configuration with the hold has no writes, commits or check results.
An earlier form of it with every command, before the final release was
added, explored 1.46 million states and had no verdict after 400 s. The hold reaches the beam path and the sequencer in the same
step, and the run reaches the sequencer in the cycle in which it is passed
on, so the crossings of the hold and of the run are not modelled. The
liveness properties only ask that the slots can settle and pinging can
resume, not that they must. The five-minute limit is wall time, so a
heavily loaded machine can fail a run, and state counts vary slightly
because the search uses four threads.
