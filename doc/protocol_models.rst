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

``model/murphi/slot_pipeline.m`` steps the slot state machine one core
cycle at a time, with three slots. The command processor decides on a
command from the slot states registered a cycle earlier and applies it in
the next cycle. Slot writes pass through a queue of two towards the SDRAM
and land later. The commit check and the spare bank load cross into the
SDRAM domain and report back two cycles later. Ping boundaries and the end
of each ping's record stream can come in any cycle. In a cycle, the
boundary is taken first, then the start of a spare bank load, and then the
command, so that a selection in the same cycle as the start of a load
waits for the next ping. The model checks that at most one slot is active,
pending or loading, that a selected or streamed slot holds checked
contents with no write queued, that a load reads the loading slot, and
that every commit and selection can complete. A select is answered with
the decision that the state machine takes when it applies it.

==========================================  ==================================
Run                                         Result
==========================================  ==================================
As designed                                 No error, 55,008 states, 34 s
Check starts while writes are queued        "check passed while writes were
                                            still queued"
No second write check in the state machine  No error
Reply from the states seen by the command   "reply to a select disagrees with
processor                                   its outcome"
==========================================  ==================================

The first broken run is the reason why a ``SLOT_COMMIT`` waits until every
earlier ``SLOT_WRITE`` has landed. The second shows that the decision taken
from the states of the previous cycle is safe without a second check,
because only the command processor itself can make an idle slot busy.
The third is design review R31. A select of the loading slot is answered
``OK`` from the states that the command processor saw, the ping boundary
then makes that slot active and starts the load of the pending slot, and
the select is refused when it is applied. The command processor now waits
for the beam path's decision and answers from it.
Writing the model also settled three rules that are now in the interface:
one check runs at a time, so a second commit is refused; selecting the
active slot cancels a pending selection but is refused while another slot
is loading; and selecting a slot that is already pending or loading is
accepted without change.
