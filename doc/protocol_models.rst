Protocol models
===============

Two Murphi models check the ordering and ownership rules of the host port
before and alongside its RTL. ``make model`` generates each verifier with
rumur, compiles it with ``gcc -O2 -mcx16`` and runs it, and then runs each
model once more with one rule broken to show that the properties catch it.
The target is not part of CI. A run that takes longer than five minutes
fails. The verifiers run on four threads, and the times below are
from such a run while other jobs shared the machine.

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
As designed                                No error, 8,557,791 states, 70 s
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
checker are modelled around it. The model checks that at most one slot is
active, pending or loading and that the registers agree with the states;
that a selected, loaded or read slot holds checked contents with no write
queued; that every applied decision was formed on the states it is applied
to, that no event is lost under a decision and that a returned request is
never merged with another of its kind; that the reply to a select matches
its outcome; that every request is answered 4 to 8 cycles after its valid;
and that every commit and selection can complete.

==========================================  ==================================
Run                                         Result
==========================================  ==================================
As designed                                 No error, 218,106 states, 93 s
Check starts while writes are queued        "check passed while writes were
                                            still queued"
No second write check in the state machine  No error
Reply from the states seen by the command   "reply to a select disagrees with
processor                                   its outcome"
Decision formed on the registered states    "decision applied to states other
alone                                       than those it was formed on"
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

To stay under five minutes the model leaves out the fourth slot and the
second write in flight, allows one ``REJECTED`` slot at a time, drops the
64-cycle settle and the start state of the stream, has no
``command_valid`` interlock in the command processor and never a busy
reader at a load start, keeps ping boundaries two cycles apart, restarts
the link or reader only while the spare bank is loaded, answers a check
only after its commit is applied, checks the next command no sooner than
the cycle after the previous request is applied, and has no error or
reason registers and no reset. The five-minute limit is wall time, so a
heavily loaded machine can fail a run, and state counts vary slightly
because the search uses four threads.
