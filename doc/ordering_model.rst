Ordering models
===============

The ordering, hold, replay, fold and commit rules of the interface document
are checked with two Murphi models before the ordering unit is written.
Both are explicit-state models checked by Rumur. The message model
(``formal/murphi/eca_messages.m``) treats every unit as a process that
exchanges messages with the others, in any interleaving. The pipeline model
(``formal/murphi/eca_pipeline.m``) steps the slice pipeline, the fold lane
and the top's fold and completion logic one clock cycle per rule, with the
environment choosing the ingress beats and the memory and completion
handshakes in every cycle.

``make -f formal/model.mk model`` builds and runs the message model once
and the pipeline model three times into ``build/model/``: once at full model
size for the safety properties and cover points, and twice cut down for the
liveness properties (``eca_pipeline_live1`` and ``eca_pipeline_live2``).
Two runs go side by side (``MODEL_JOBS``, 2) on 4 threads each
(``MODEL_THREADS``), so the message model and the full pipeline run overlap
and the liveness runs follow the message model.
Each run ends with ``No error found`` and the number of states explored,
and the make target fails on any error, on a cover point that was never
reached and on a run longer than five minutes.
``make -f formal/model.mk model-faults`` runs a fourth pipeline size, the
age run (``eca_pipeline_age``), without a fault, and then checks that each
fault listed below is caught.

Message model
-------------

The model contains the host, the ordering unit with its slot, hold places
and replay entry, the hold buffer, the in-order pipeline behind the
decision, the fold lane with its finish register, the accumulator lines,
the memory stage, the memory with separate read and write channels, and
the completion queue.

The host sends updates and commits of two stripes with versions from the
expected version minus one to the expected version plus four, window entry
writes, and MBIST starts that select the window macro of slice 0, the
window macro of slice 1 or a hold buffer bank only. After its budget is
spent, it sends the version that a stripe with held versions waits for, as
a commit, whenever the engine is otherwise empty, so every held version can
drain. A reset can be given once at any point.

The ordering unit decides a packet atomically in the order of the interface
document and keeps one window copy per modelled slice. A plain update at
distance 0 is applied and goes into the pipeline. A commit at distance 0 is
parked in its place, its stripe is marked folding and keeps its expected
version, and the fold is queued in the fold lane and requested from the
memory stage. A held plain version is read back by the replay entry
through a request to the hold buffer and a reply, and is applied when the
reply arrives. A held commit is parked straight from its place when the
version before it has been applied.

The memory stage issues a fold's read only when no write of the same
stripe's earlier fold is unaccepted, so folds of different stripes overlap.
The fold lane takes the head fold once its read data is there, every
accumulation of its stripe decided before it has left the pipeline, and the
finish register is free. The pass reads the parked place, adds the line and
the commit's own delta to the memory data, sends the write, leaves the line
zero and puts the commit's record into the completion queue, where it waits
until memory has accepted the write. The finish then reaches the ordering
unit as a separate message, at any later point. It applies the commit and
replays or parks the next held version, or closes the slot.

A message that its receiver does not expect stops the check with an error.
This covers hold data for a replay that was not requested, a held commit
read back by the replay entry, read data of another stripe than the head
fold, a fold of a place that does not hold its commit, a finish for a slot
that is not folding that commit, a fold write with no commit waiting, and a
record for a packet that the host has no record outstanding for.

Pipeline model
--------------

The pipeline model has the stage registers S0, D1, D2, A0, A1 and A2 of one
slice, the apply queue, the fold lane, and the top's fold request queue,
read issue, write queue and completion queue. The rule ``clock`` is one
cycle, in which the environment chooses whether an ingress beat is offered
and whether ``mem_ar_ready``, ``mem_r_valid``, ``mem_w_ready`` and
``cpl_ready`` are high. The host chooses the next packet between cycles.
Once in a run it may cut the entering packet short after its first beat
(``CUT``, 1 in every pipeline run but the age run): the packet's next beat
is then a cut beat, as the top's ingress sends for a malformed beat, the
host takes the top's malformed record as the packet's, and nothing enters
after it.

Within a cycle the model takes, in this order: the record handshake, the
write handshake, the write-out of one fragment sum, the read handshake, the
read issue, A2, the readiness of the fold lane's pass, the D2 decision,
the A0 arbitration and D2's issue into the apply queue, the finish
register, the fold lane's hold buffer read, the window read of D1, the
stage moves and the S0 entry. The finish is decided from the slot table as
it stood at the start of the cycle, and the fold lane, the D2 decision and
the A0 arbitration see the finish register as it stood then.

The other state is the slot table with expected versions, hold places and a
due, replaying and folding bit per slot, the hold buffer as one word per
slot, place and beat, the window macro, the replay entry, the accumulator
lines, the fold queue, the delta buffer, the sum buffer and the finish
register with its age, the register of a rejected packet that still owes
its record, the read FIFO, the top's per-stripe bit of DR3, its
outstanding reads and its counter of folds whose last write was accepted,
and the credits for the write queue and the completion queue.

The fold lane serves the fold queue in order. It reads the head commit's
beats into the delta buffer, and a pass enters A0 with a delta and room in
the sum buffer, and for the last pass also a completion credit and a free
finish register. The pass reads the lines, adds the commit's delta and
writes zero back in A2, where the sums go into the sum buffer. The
write-out takes one sum per cycle against the head of the read FIFO and a
write credit.

D2 issues every operation for A0 (a pass of a plain or replayed beat, a
record, or both) into the apply queue, with its completion credit, in a
cycle in which the queue had room at the start. When the queue is empty
and the fold lane takes no pass, the operation goes to A0 straight. A0
takes the fold lane's pass, else the queue's head. The fold lane goes first
except in two cases. While a finish waits, it takes A0 only when the queue
is empty and D2 has no operation with its credit. In every cycle, a fold
pass waits while the queue or D2 holds a pass or a record of the fold's
stripe, also when D2's operation still waits for its completion credit
(the own slot wait). Stripes are compared, as in the RTL, so a rejected
packet's record, which has no slot, is covered too.

The last pass carries the commit's record. A packet of the stripe that is
decided before the fold's finish must return its record ahead of the
commit's, and one decided after must return it behind (decision 15). Two
rules keep this. The last pass also waits while a rejected packet of its
stripe owes its record, which is from the decision until the packet's last
beat leaves D2, and while D2 decides a first beat of the stripe. A last
pass that is ready, taken or not, claims its stripe, and D2 then keeps an
ingress first beat of that stripe undecided until the finish has been
applied. A beat kept so is no operation of D2 for the own slot wait. A
packet of the stripe is therefore decided either before the last pass is
ready, and its record goes first, or after the finish, and its record
follows.

The wait for a first beat in D2 never stops a pass in the model, because
a ready last pass has already claimed that beat. The RTL takes a pass in
the cycle after it decides to, and needs the wait for the cycle between.

The finish is applied in a cycle in which D2 takes no decision, finishes
no version and requests no fold (decision 10). A finish counts the cycles
it waits, and from ``FINISH_AGE`` on it keeps the beat in S0 from moving
into D1. When the finish closes a slot, a first beat of its stripe that
has read the window in D1, or waits undecided in D2, takes the entry that
the close writes. D2 compares tags against the table as it stands, so the
closed slot no longer matches.

The top issues the head request's reads, one per cycle, while fewer than
the limit are outstanding, and a fold's first read waits while its stripe's
DR3 bit is set. Read data is handed over only while the read FIFO has room,
and otherwise stays with the memory. A commit record leaves the completion
queue only when the top's fold counter is above zero.

The macro ports follow one convention. A replay beat reads the hold buffer
in the cycle it sits in S0, and the fold lane reads it in the cycle it
takes a delta. A first beat reads the window macro in the cycle it sits in
D1. D2 writes the hold buffer in the first cycle a beat sits in D2, and the
finish writes the window when it closes a slot. The hold buffer bank is
beat bit 0. A D2 write wins its bank, the fold lane reads next and a replay
read last. A first beat that would read the window in the cycle of a close
waits one cycle.

.. list-table:: Model sizes
   :header-rows: 1

   * - item
     - message model
     - pipeline model
   * - stripes in the window
     - 2 (symmetric)
     - 3 (symmetric), 2 in the liveness and age runs
   * - slots
     - 1, so a second stripe meets table full or waits for the fold, and
       a closed slot is reopened by the other stripe
     - 2, so a third stripe meets table full or waits for a fold. The
       liveness runs have 1 (``live1``) and 2 (``live2``)
   * - versions
     - 3 bits, stale at distance 4 or more
     - 3 bits, stale at distance 4 or more
   * - window depth and hold places
     - 3, and 4 places per slot
     - 3, and 4 places per slot in two banks by beat bit 0
   * - beats per update
     - one message
     - 2
   * - local fragments
     - 1, one read and one write per fold
     - 1, one read and one write per beat
   * - slices
     - 2 window copies
     - 1
   * - host packets, then the missing versions
     - 4
     - 3, 2 in the liveness runs and 4 in the age run, whose versions are
       the start value and the next only
   * - queues and credits
     - 2 for ingress, pipeline, completion and folds
     - 2 completion credits, 1 write credit, 1 read FIFO entry, 2
       outstanding reads, a delta buffer of 1 beat, a sum buffer of 2
       beats, an apply queue of 2 entries, a fold queue of 2 and a top
       fold request queue of 3
   * - finish age
     - none
     - 2 cycles, 1 in the age run
   * - delta
     - 1 for each applied version, modulo 8
     - 1 for each applied version and beat, modulo 4
   * - states explored
     - 6.9 million
     - 22.2 million, 181,000 and 396,000 in the liveness runs (with a cut),
       and 19.1 million in the age run (without one)
   * - time on 4 threads
     - 180 s, most of it the liveness check
     - 491 s, 13 s and 29 s in the liveness runs, and 385 s in the age
       run

The states and times are from ``make -f formal/model.mk model
MODEL_JOBS=1 MODEL_THREADS=4`` and ``make -f formal/model.mk model-faults
MODEL_THREADS=4`` on the model with the cut, while sign-off runs shared the
machine. Before the cut the full run explored 13.3 million states in 395
to 425 s and the liveness runs 107,000 and 245,000, while other jobs kept
the machine at a load of 10 to 14 on its 15 cores. Under that load the
full pipeline run
passed a limit of 300 s at 10.2 million states, and in one of two tries
the age run passed a limit of 600 s at 18.7 million states, so the runs
were made with ``MODEL_TIMEOUT=900`` and 1,200 s for the age run, which
``formal/model.mk`` now sets. The model before decision 15, run alone at
the same load, explored 13.4 million states in 356 s at full size and 18.2
million in 504 s in the age run, so the longer times come mostly from the
load.

The host's versions lie between the start value minus one and plus four in
the message model, and plus five in the pipeline model, which reaches the
distance-3 hold that meets the place of a version being replayed or folded.
Every window entry starts at version 6, so the versions wrap within a run.

The apply queue holds one packet's passes, as its 8 entries do at 8 beats,
so a packet issued behind a fold's passes can sit in it whole and D2 meets
a full queue. The sum buffer holds one fold, as the ring of 8 sums does at
``L`` = 1. With a sum buffer of one beat, fold passes enter A0 at least
three cycles apart, the queue never holds two entries, and the model
shows the same 11.1 million states as without the queue.

A finish waits behind decisions, and three packets of two beats keep it
from D2 for at most three cycles, with or without the age rule. The age
run therefore sends a fourth packet and keeps the host to two versions and
two stripes. Since the finish no longer waits for a first beat in D1
(decision 10), the fourth packet does not keep it back either. The age
run now reaches a first beat that waits in D1 across a close, which the
full run does not. It takes about 10 minutes on 4 threads, so it is part
of ``model-faults`` and not of ``model``.

The liveness check of the full pipeline model runs far beyond the time
limit (about 430 s for the check alone with one slot and two stripes, and
more than 20 minutes at full size), so the full run checks safety and
cover points only and the two smaller runs check liveness.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - a slot belongs to one stripe
     - invariant over all open slots
   * - a hold place holds at most one version and is never overwritten
       while busy
     - a hold or park into a busy place is an error, a busy place holds a
       version of its own open slot with the place's low version bits, and
       the replay and the fold lane read a place only while it holds their
       packet
   * - hold data read back is the packet's and was written
     - each hold word holds the packet's identity, and a read of another
       packet's or an unwritten word is an error
   * - a line is touched only by its slot's stripe
     - every accumulator pass checks the owner of a used line
   * - versions of a stripe applied in order, each once
     - every apply, a commit's at its finish, is checked against a ghost
       expected version per stripe, kept apart from the slots and the
       window
   * - accumulator passes in version order, and the next version never
       accumulates into sums that are not yet folded
     - pipeline model: every pass is checked against the next version in
       decision order, and a ghost bit per stripe and beat marks the sums
       a parked commit will fold until its pass has taken them
   * - a decision takes the expected version left by every earlier
       decision
     - pipeline model: a first beat decided from the window must read the
       ghost expected version
   * - each fold writes exactly the accumulated sum XOR memory
     - every fold write carries the count of versions applied up to its
       commit, and memory must equal it when the write is accepted
   * - records of one stripe leave in version order
     - pipeline model: every record of an applied version, a commit's at
       its fold's last pass, is checked in A2 against a ghost next version
       per stripe
   * - a packet decided before its stripe's fold finishes returns its
       record ahead of the commit's, and one decided after returns it
       behind
     - pipeline model: a ghost count per stripe of fold finishes less
       commit records seen in A2. A packet takes it at its decision (a
       held version at its replay, a commit when it is parked) as the
       number of commit records that must pass A2 ahead of its own. Every
       commit record of the stripe counts it down, and it must be zero
       when the packet's record reaches A2
   * - a ready fold pass enters A0 within its bound
     - pipeline model: a ghost count of the cycles in which the pass is
       ready (delta, room for its sums, and for the last pass a completion
       credit and a free finish register) and not taken must stay at or
       below ``APPLY_DEPTH + 1 + FINISH_AGE + FINISH_DRAIN`` (8, and 7 in
       the age run). The
       count starts again after a cycle in which D2 waits for a completion
       credit and after a cycle in which the last pass waits for a
       rejected packet's record
   * - a waiting finish is taken within its bound
     - pipeline model: the finish's age may reach ``FINISH_AGE +
       FINISH_DRAIN`` (5, and 4 in the age run) but must not pass it.
       A cycle in which D2 waits for a completion credit sets the age
       back to ``FINISH_AGE``
   * - read data is paired with its own sum
     - pipeline model: the write-out checks that the read FIFO entry is of
       the same fold, fragment and beat
   * - a stripe's fold reads after its earlier fold's writes are accepted
     - pipeline model: a ghost count of unaccepted writes per fold must be
       zero for every other fold of the stripe at a fold's first read. The
       memory check above catches it in both models
   * - every record exactly once, a commit's after its fold's writes
     - the host keeps its outstanding packets and rejects any other record,
       and a commit record leaving the top must have no unaccepted write
   * - window copies of all slices agree
     - message model invariant
   * - all accepted work completes, every fold finishes, no finish is
       lost
     - liveness: from every state the engine can reach a state with every
       stage, queue and buffer empty, no slot folding, the finish register
       empty and a record returned for every packet that is not held.
       After a cut, a state with a record returned for every packet but
       the cut one and the versions held when or after the cut came
       (interface, Completion records)
   * - held versions drain
     - liveness: from every state with no cut, a state with no held
       version and no outstanding packet is reachable
   * - a packet cut short returns no record of its own
     - the host holds no outstanding record for it, so a record of it is
       an error

Rumur checks a liveness property as reachability from every explored
state. The memory and the host take their handshakes in some cycle but may
wait for any time, which is the meaning of "if the environment keeps
accepting".

The pipeline model has cover points that must be reached, among them: a
copy of a held version, a copy of a folding commit after the fold lane has
read its place, a first beat waiting for a folding slot, table full, a
version held while its stripe folds, a held commit parked after a D2 finish
and after a fold, a held update due after a fold, the fold lane taking A0
ahead of the apply queue, the queue and D2 going first while a finish
waits, a full apply queue and D2 waiting for its room, a fold pass waiting
for its slot's pass in the queue and for the version before it in D2, a
last fold pass waiting for a rejected packet's record, a cut beat ending
that wait, a first beat kept
in D2 behind its fold's last pass and behind its fold's finish, a first
beat in D2 taking the window entry of a close, the
finish waiting in its register, an aged finish stopping S0, a fold
read waiting for its beat to be written and losing its bank, a replay read
waiting for its beat to be written, for a hold write and for a fold read, a
first beat waiting for the window port, a fold waiting for the earlier
fold's writes, read data waiting for ``mem_r_ready``, the write-out waiting
for read data, and a slot with two fold requests in the top.

Decisions
---------

The interface and the specification leave the following open, or state a
rule that the models found wrong (see Findings). The models use the rule
given here, and the ordering RTL must follow it.

#. D2 acts once, in the first cycle a beat sits there: decision, table
   update, hold buffer write, park, replay request and fold request. The
   beat then stays in D2 until it has its A0 slot and completion credit.
   A first beat that waits for a slot to close has not acted.
#. While version ``E + 1`` is replayed, the expected version of its slot is
   ``E + 1`` until the replay's first beat is decided in D2, where it
   becomes ``E + 2``.
#. An update of that stripe decided in between with version ``E + 1``
   completes as duplicate. The slot keeps a replaying bit from the replay's
   first read until its first beat is decided.
#. A replay waits until the ingress packet that has begun to enter S0 has
   entered completely, so an ingress packet is never split around a
   replay.
#. A replay request is a due bit in its slot. The replay entry serves the
   due slots one at a time, and ingress waits at a packet boundary while
   any slot is due.
#. A replay read that waits for a hold buffer bank or for its beat leaves
   S0 empty for that cycle. No ingress beat takes its place.
#. A packet at distance 0 on a folding stripe is a duplicate, also after
   the fold lane has read the parked commit's place.
#. The fold lane and the replay read a hold buffer beat only after D2 has
   written it. A read that waits takes no bank.
#. A commit that D2 parks after applying the version before it is not
   passed to A0 while that version's last beat is still in D2, also while
   the beat waits for its completion credit and while a finish waits.
#. The finish waits neither for D1 nor for an undecided first beat in D2.
   A first beat of the stripe that has read the window in D1, or waits
   undecided in D2, when the finish closes the slot takes the entry that
   the close writes. A first beat in its first D1 cycle waits one cycle
   for the window port when a close takes it.
#. The top's fold request queue holds one entry per slot plus one.
#. D2 issues into the apply queue only when the queue had room at the
   start of the cycle, and not into the entry that A0 frees in the same
   cycle.
#. A finish's age counts the cycles in which it was not taken. The stop of
   S0 looks at the age at the start of the cycle, also in the cycle in
   which the finish is taken.
#. Held and parked beats leave D2 without credits. A held plain version's
   record is returned by its replay, and a commit's by its fold's last
   pass.
#. A fold's last pass waits while a rejected packet of its stripe owes its
   record and while D2 decides a first beat of its stripe. Once that pass
   is ready or taken, and while the fold's finish waits in its register,
   D2 keeps an ingress first beat of the stripe undecided. The wait for
   the owed record does not count towards the bound of a ready fold pass.
#. A cut beat leaves D2 at once with no pass, record or hold write. It ends
   the wait for its packet's record, and a held or parked version that it
   cut keeps its hold write open. S0 stays inside the cut packet until
   reset, so no replay starts. The fold lane reads a beat of its commit
   once D2 has written it, whatever else D2 writes in the same slot.

Findings
--------

The specification's finish condition "D1 is empty or moves to D2" is
wrong in two ways. A first beat that has read the window in an earlier
cycle and moves to D2 in the finish cycle is decided the next cycle from a
window entry that the finish has just rewritten. A first beat that waits
in D2 for a folding slot keeps its packet's next beat in D1, so D1 neither
empties nor moves, the finish never comes and the slot never closes. A
first beat that decision 15 keeps in D2 for its fold's finish does the
same (fault 9, a deadlock that the runs report as a finish that waited
beyond its bound). Decision 10 removes both. The finish does not wait for D1, and a
first beat that has read the window before a close of its stripe takes the
entry that the close writes, in D2 (fault 22) and in D1 (fault 23, age
run).

No rule keeps the fold lane and the replay from reading a hold buffer word
before D2 has written it. The fold lane reads ahead of need, so it reaches
a parked commit's later beats while they are still on their way (fault
10). The finish can make a held version due while that version's own later
beats are still in S0 or D1, and the replay then overtakes them (fault 11).
Under the earlier rules a replay was only requested behind the held
version's last beat. Decision 8 removes both.

A held commit that D2 parks on the last beat of the version before it can
be folded while that beat still waits in D2 for its completion credit, since
the fold lane goes first in A0. The fold then misses the last beat's delta,
which lands in zeroed lines (fault 16). Decision 9 removes it.

The top's fold request queue of one entry per slot overflows. A fold can
finish before its last reads are issued (its finish needs the reads of all
but the last sum buffer's beats), and its slot then parks the next held
commit, so one slot has two requests in the queue while every other slot
can have one (fault 14). At most one such fold exists at a time, because
reads are issued in request order, so one more entry is enough
(decision 11).

The interface's decision order names a held version and a version being
replayed as duplicates, but not a commit being folded once the fold lane
has read its place. A copy then meets distance 0 and an empty place and is
applied a second time (fault 12). Decision 7 follows the specification's
statement that a copy of a folding commit is a duplicate.

The specification's Slice pipeline section says that a fold pass enters A0
with a read FIFO entry and a write credit. In the Folds section those gate
the write-out, and the pass needs room in the sum buffer. The models follow
the Folds section.

Under the earlier rules a stripe's records did not keep the interface
document's order against its commit. While a stripe folds, every first
beat of it is rejected (stale, beyond window or duplicate) or held. A
rejected packet decided before the last pass whose record was still to
leave D2 was overtaken by the commit's record (fault 21). A packet decided
after the last pass and before the finish, against the old expected
version, returned its record behind the commit's (fault 20). Both fail the
record order property ("record on the wrong side of its stripe's commit").
Decision 15 removes both.

With decision 15 a D2 decision in the finish cycle is of another stripe,
since a first beat of the finishing stripe is kept undecided, and it
changes no state that the finish reads. Putting back the old fault 6
(the finish applied in a cycle with a D2 decision) therefore fails no
check of the full run. The RTL keeps the condition, and so does the
model.

The own slot wait now compares stripes and covers records, as the RTL
does. The record half is not reached at this size: with it removed, the
full run and the age run find no error. A rejected record reaches the
apply queue only when A0 is taken, and the last pass is then short of a
completion credit or of room for its sums.

The two exceptions to the fold lane's priority in Sharing A0 must hold
together. A fold whose first pass is ready while another fold's finish
waits, and while D2 holds the last beat of the version before the commit
without a completion credit, finds the queue empty and D2 with nothing to
issue, and takes A0 ahead of that beat unless the own slot wait is applied
in that cycle too (found in the age run, "accumulated out of version
order"). "D2's operation of that cycle" must also include an operation that
waits for its completion credit (fault 19). Decision 9 states both.

The own slot wait on the apply queue itself is not reached at this size. A
fold's first pass becomes ready only once its sums have room, and with two
beats per fold the earlier fold's first sum is written out after the queue
has drained, so removing the queue half of the wait fails no check. With a
sum buffer of 3 beats the fold lane passes two folds back to back, and the
queue half is needed: the earlier fold's finish is taken in the cycle after
its last pass, and the next fold's first pass then goes ahead of the last
queued beat of the version before its commit. That size also overruns the
top's fold request queue, because the sum buffer then holds more than one
fold ahead of the write-out, against the premise of decision 11. The full
run therefore keeps 2 beats, and the queue half is left to the testbench
(see the trace of fault 17).

The bound of a ready fold pass in Sharing A0 counts 8 cycles behind its own
stripe. At full size the queue can hold 8 passes of the fold's slot and D2
a ninth, the last beat of the version before the commit, so the bound
holds only because the fold lane reads its first delta three cycles after
the park, by which time the queue has moved on. The model, whose hold
buffer read takes no cycle, uses ``APPLY_DEPTH + 1`` for this part. In the
full run the largest wait of a ready fold pass is 1 cycle and the largest
age of a finish 3 cycles, well within the bounds of 8 and 5 (the full run
with the bounds set to 1 and 3 finds no error).

The last fold pass waiting for a full finish register is still not
exercised: putting back that wait fails no check of these runs, and it is
not a listed fault. A first beat in D1 across a close is not reached in
the full run, since D2 moves on into the queue. The age run reaches it
(see the trace of fault 23).

A packet cut short after its first beat never brings its last beat to
D2. Before the cut beat, a rejected packet's owed record was cleared only
by that last beat, so a commit of its stripe whose last pass waited for it
never finished (fault 24). The model's fold lane always waited for the
beats of its own commit only; the RTL's waited for any packet of the slot
that D2 was writing, so a held next version cut short stopped the
commit's reads (fault 25). Both fail the liveness property with the cut,
and neither fails it without one.

Fault runs
----------

The constant ``FAULT`` in each model puts back one fault. Each trace below
is written as a testbench case. Versions are those of the model (3 bits,
every stripe at expected version 6 at the start and 0 after a reset). A
testbench at full size uses 8 beats and ``E = 6`` for the same order.
Faults 8, 9, 24 and 25 of the pipeline model also run in ``live1``
(8, 24 and 25 only there), and fault 23 runs in the age run. On the model
with the cut, ``model-faults`` caught every listed fault in 2,113 s on 4
threads with ``MODEL_TIMEOUT=1200``, while a sign-off run shared the
machine; the age run explored 19.1 million states in 385 s.

.. list-table::
   :header-rows: 1

   * - model
     - fault
     - check that fails
   * - message
     - 1: a copy of a held version waits for its place (R2-1)
     - liveness "all accepted work completes"
   * - message
     - 3: a fold reads before the earlier fold's write of its stripe is
       accepted (DR3)
     - memory after a fold
   * - message
     - 4: MBIST zeroes only the selected slice's window (R2-4)
     - window copies agree
   * - message
     - 5: a copy of a folding commit is decided by its place only
     - accumulated out of version order
   * - message
     - 6: a new stripe waits for a slot with no folding-only slot
     - liveness "all accepted work completes"
   * - message
     - 7: a fold pass goes ahead of an accumulation of its stripe
     - accumulated out of version order
   * - pipeline
     - 2: the expected version advances when a replay is requested
     - version applied out of order
   * - pipeline
     - 3: a first beat reads the window in the cycle of a close (R2-3)
     - decision took a stale window entry
   * - pipeline
     - 4: the replay read ignores a hold write or fold read in its bank
     - hold data not expected
   * - pipeline
     - 5: a replay starts in the middle of an ingress packet
     - replay read of a hold beat that was never written
   * - pipeline
     - 6: the finish is applied in a cycle with a D2 decision
     - none since decision 15, so it is no longer run (see Findings)
   * - pipeline
     - 7: the top ignores the DR3 bit
     - fold read before the earlier fold's writes were accepted
   * - pipeline (``live1``)
     - 8: a first beat waits for a slot with no folding-only slot
     - liveness "all accepted work completes"
   * - pipeline
     - 9: the finish also waits until D1 is empty or moves to D2
     - fold finish waited longer than its bound, also in ``live1``
   * - pipeline
     - 10: the fold lane reads a beat before D2 has written it
     - fold read of a hold beat that was never written
   * - pipeline
     - 11: a replay reads a beat before D2 has written it
     - replay read of a hold beat that was never written
   * - pipeline
     - 12: a copy of a folding commit is decided by its place only
     - version applied out of order
   * - pipeline
     - 13: a fold finishes when its first pass enters A0
     - accumulated out of version order (hold place taken by another
       version before the cut)
   * - pipeline
     - 14: the top's fold request queue has one entry per slot
     - fold request queue of one entry per slot overrun
   * - pipeline
     - 15: the expected version advances when a commit is parked
     - hold place taken by another version
   * - pipeline
     - 16: the own slot wait ignores D2, so the fold lane passes a commit
       ahead of the last beat of the version before it
     - accumulated out of version order
   * - pipeline
     - 17: no own slot wait, in the apply queue or in D2
     - accumulated out of version order
   * - pipeline (age run)
     - 18: no age rule, so a finish never stops S0
     - none since decision 10, so it is no longer run (see the trace)
   * - pipeline
     - 19: the own slot wait ignores a pass in D2 that waits for its
       completion credit
     - accumulated out of version order
   * - pipeline
     - 20: D2 decides a first beat of a stripe whose last fold pass is
       claimed or whose finish waits in its register
     - record on the wrong side of its stripe's commit
   * - pipeline
     - 21: the last fold pass does not wait for a rejected packet's record
     - record on the wrong side of its stripe's commit
   * - pipeline
     - 22: a first beat in D2 keeps the window entry it read across a close
     - decision took a stale window entry
   * - pipeline (age run)
     - 23: a first beat in D1 keeps the window entry it read across a close
     - decision took a stale window entry
   * - pipeline (``live1``)
     - 24: a cut beat leaves the wait for its packet's record in place
     - liveness "all accepted work completes"
   * - pipeline (``live1``)
     - 25: the fold lane's read waits for any packet of its slot that D2 is
       writing, at any place
     - liveness "all accepted work completes"

Message fault 1, repeated held version:

#. After a reset, send commit version 1 of stripe A, then commit version 2
   of stripe A. Both are held.
#. Send a second copy of version 1 of stripe A, then version 0.
#. The copy must complete at once as duplicate, and versions 0, 1 and 2
   must then be applied. With the fault the copy waits for place 1, which
   only version 0's apply frees, and version 0 stands behind the copy.

Message fault 3 and pipeline fault 7, back-to-back commits of one stripe:

#. Send commit version 6 of stripe A, then commit version 7, with
   ``mem_w_ready`` low.
#. Version 6 is parked and version 7 is held while 6 folds. The finish of
   6 parks 7 from its place, which requests the second fold.
#. The fold of version 7 must not read before the writes of version 6 are
   accepted. With the fault it reads old data and the fragment loses the
   delta of version 6.

Message fault 4, MBIST over one window macro:

#. With the engine idle and stripe A at expected version 6, start MBIST on
   the window macro of slice 0 only.
#. Every lane must then decide an update of stripe A as version 0 expected.
   With the fault slice 1 keeps version 6 and the lockstep signatures
   differ.

Message fault 6 and pipeline fault 8, no folding-only slot:

#. Send update version 6 of stripe A. It is applied, and A's slot stays
   open without a fold.
#. With every slot so open, send a version of stripe B.
#. B must complete as table full. With the fault B waits for a slot that
   only a commit of A would close, and ingress stops.

Pipeline fault 2, version held right behind a replay:

#. Send update version 7 of stripe A. It is held.
#. Send update version 6 of stripe A and, with no gap on ingress, update
   version 0 of stripe A.
#. The last beat of version 6 applies it and requests the replay of 7,
   while the first beat of version 0 is in D1.
#. Version 0 must be held and applied after 7. With the fault version 0 is
   decided against version 0 expected and applied before 7.

Pipeline fault 3, a first beat against a fold's close:

#. Send commit version 6 of stripe A with no other version of A held.
#. Send commit version 7 of stripe A so that its first beat enters D1 in
   the cycle the finish of 6 closes the slot.
#. The first beat must wait one cycle for the window port and be decided
   with expected version 7, so version 7 is parked. With the fault it
   reads 6 from the window and is held for a version that was already
   applied.

Pipeline fault 4, replay read against a hold write in the same bank:

#. Send commit version 6 of stripe A. It is parked.
#. Send update version 7 of stripe A, with a gap between its beats. It is
   held while 6 folds.
#. The finish makes 7 due, and its replay reaches beat 1 in the cycle in
   which D2 writes that beat, both in bank 1.
#. The read must wait one cycle. With the fault it takes the word that is
   being written.

Pipeline fault 5, replay in the middle of an ingress packet:

#. Send update version 6 of stripe A, then commit version 7 of stripe A,
   which is parked.
#. Send update version 0 of stripe A with a gap after its first beat. The
   first beat is held while 7 folds.
#. The finish makes 0 due. Its replay must wait until version 0 has
   entered completely. With the fault it starts, keeps the second beat out
   of S0 and reads that beat's unwritten word.

Pipeline fault 6, a decision in the finish cycle (no longer run):

#. Send commit version 6 of stripe A. It is parked.
#. Send update version 0 of stripe A (distance 2) so that its first beat
   reaches D2 in the cycle after the fold's last pass.
#. Under the earlier rules the beat was decided there and held, and the
   finish had to wait for that cycle. With the fault the finish was
   applied in the same cycle from the old table, found nothing held and
   closed the slot while version 0 was held in it. Now the beat waits
   undecided until the finish has closed the slot, takes version 7 from
   the close and is held in a new slot.

Pipeline fault 15, the earlier draft's park:

#. Send commit version 6 of stripe A, then update version 2 of stripe A.
#. Version 2 is beyond window while 6 folds. With the fault the expected
   version is already 7, and version 2 is held at distance 3 in the place
   that the parked commit still holds.

Pipeline fault 9, a finish that waits for D1:

#. Send commit version 6 of stripe A. It is parked.
#. Send update version 7 of stripe A so that its first beat reaches D2 in
   the cycle after the fold's last pass has entered A0.
#. The first beat waits undecided in D2 for the finish, and its second
   beat waits in D1. The finish must be taken. With the fault it waits
   for D1 to empty or move, which D1 never does, and passes its bound.
   Under the earlier rules the same deadlock came from a first beat of a
   third stripe that waited in D2 for a folding slot.

Pipeline fault 10, a parked commit still entering:

#. Send commit version 6 of stripe A, with a gap between its beats.
#. The fold lane must read beat 1 only after D2 has written it. With the
   fault it reads the word before the write.

Pipeline fault 11, a held version still entering when its fold finishes:

#. Send commit version 6 of stripe A. It is parked.
#. Send update version 7 of stripe A with a gap between its beats, so that
   its first beat is held in the cycle the fold's last pass enters A0.
#. The finish makes 7 due while its second beat is in S0, and the replay
   starts. Its read of beat 1 must wait until D2 has written that beat.
   With the fault it reads the word while the beat is still in D1.

Pipeline fault 12, a copy of a folding commit:

#. Send commit version 6 of stripe A and let the fold lane read both of
   its beats, with the read data held back.
#. Send update version 6 of stripe A.
#. It must complete as duplicate. With the fault it finds the place free
   and is applied a second time.

Pipeline fault 13, finish on the first pass:

#. Send update versions 0 and 7 of stripe A. Both are held.
#. Send the missing version 6 as a commit. It is parked.
#. Version 7 must be replayed only after the last pass of 6 has taken the
   sums. With the fault the finish comes with the first pass, and the first
   beat of 7 accumulates ahead of the fold's last pass.
#. The full run now fails first on a shorter case: send commit version 6
   of stripe A, then update version 2. With the fault version 2 is decided
   against 7 while the fold lane still reads the place of 6, and is held
   there.

Pipeline fault 14, two fold requests of one slot:

#. Send commit version 6 of stripe A. Hold ``mem_ar_ready`` low after its
   first read.
#. Send commit version 7 of stripe A. It is held.
#. Let the fold of 6 finish. Its finish parks 7, whose request joins the
   request of 6, which still has a read to issue.
#. Send commit version 6 of stripe B. Its request is the third in a queue
   of two, and with one entry per slot it is lost.

Pipeline fault 16, a held commit parked by D2:

#. Send update version 7, commit version 1 and update version 0 of stripe
   A. All are held.
#. Send the missing version 6 as a commit and let versions 6, 7 and 0
   follow in turn, with ``cpl_ready`` low.
#. The last beat of version 0 parks 1 in D2 and waits there for a
   completion credit. The fold of 1 must wait for that beat. With the fault
   the fold lane passes it first and the fold misses version 0's last
   beat.

Faults 17 and 19 fail on traces of the same kind as fault 16, where the
last beat of the version before a held commit waits in D2 for its
completion credit after parking the commit. The queue half of
the own slot wait needs fold passes back to back (see Findings). At full
size it is this case:

#. Send commit version 7 of stripe A. It is held.
#. Send commit version 6 of stripe B, then update version 6 of stripe A,
   with no gap, so that the fold lane passes B's beats through A0 while the
   beats of A's version 6 go into the apply queue.
#. The last beat of A's version 6 parks version 7. B's finish is taken
   while A's beats are still queued.
#. The first pass of A's fold must wait until the last queued beat of
   version 6 has entered A0. Without the wait it goes first, and the fold
   misses that beat.

Pipeline fault 18, a finish behind a run of decisions (age run, no longer
run):

#. Send commit version 6 of stripe A, then commit version 7 of stripe A
   (held while 6 folds), then update version 6 of stripe A (stale once 6
   is applied), then update version 6 of stripe B, and keep ``cpl_ready``
   low.
#. The finish of 6 parks 7. The last pass of 7 loads the finish while the
   duplicate's last beat waits in D2 for a completion credit and B's first
   beat, which has read the window, waits in D1.
#. Raise ``cpl_ready``. Under the earlier rules the finish waited for B's
   first beat in D1, and without the age rule B's second beat followed and
   the finish passed its bound. The finish no longer waits for D1, and
   packets of two beats leave it a cycle without a decision in time. The
   age run finds no error without the age rule, even with the bound cut to
   ``FINISH_AGE + 2``. At full size the wait is still reached with one-beat
   packets streaming behind the commit, so the age rule stays.

Pipeline, own slot wait while a finish waits (found in the age run while
the model was written):

#. Send commit version 7 of stripe B (held), update version 6 of stripe B,
   commit version 7 of stripe A (held) and update version 6 of stripe A,
   with ``cpl_ready`` low.
#. B's version 6 parks B's 7, whose fold takes one completion credit and
   B's record the other. A's version 6 parks A's 7, and its last beat waits
   in D2 for a credit while B's finish waits.
#. The first pass of A's fold must wait for that beat. With the queue
   empty and D2 unable to issue, a fold lane that applies only the finish
   exception goes first.

Pipeline fault 20, a packet decided between the commit's record and the
finish:

#. Send commit version 6 of stripe A. It is parked.
#. Send update version 2 of stripe A so that its first beat reaches D2 in
   the cycle after the fold's last pass has entered A0.
#. The first beat must wait undecided while the finish waits in its
   register. It is then decided stale against version 7 and its record
   follows the commit's. With the fault it is decided stale against
   version 6 while the finish waits, and its record still follows the
   commit's.

Pipeline fault 21, a rejected record still on its way:

#. Send commit version 6 of stripe A, then commit version 5 of stripe A
   with a gap of one cycle between its beats.
#. The first beat of version 5 is decided stale in the cycle in which the
   fold's first pass enters A0. In the next cycle the last pass is ready
   and the last beat of version 5 reaches D2.
#. The last pass must wait until that beat has left D2 with its record.
   With the fault it goes first, and the record of version 5 follows the
   commit's.

Pipeline fault 22, a first beat in D2 across a close:

#. Send commit version 6 of stripe A, then update version 0 of stripe A
   with a gap after its first beat.
#. The first beat reads 6 from the window in D1 while A's slot is open and
   reaches D2 in the cycle the last pass of 6 enters A0. It waits there
   while the finish closes the slot and writes 7.
#. The beat must be decided against 7 and held at distance 1. With the
   fault it keeps 6.

Pipeline fault 23, a first beat in D1 across a close (age run):

#. Send commit version 7 of stripe B (held), update version 6 of stripe B,
   update version 6 of stripe A and update version 6 of stripe B again,
   with ``cpl_ready`` low.
#. B's version 6 parks B's 7. The last pass of B's fold takes the last
   completion credit, so the last beat of A's version 6 waits in D2 for a
   credit, and the first beat of B's copy reads 6 from the window in D1.
#. Raise ``cpl_ready``. The copy moves to D2 in the cycle in which the
   finish closes B's slot and writes 0. It must be decided against 0 and
   be stale. With the fault it keeps 6.

Pipeline fault 24, a rejected packet cut short behind a commit
(``live1``):

#. Send commit version 6 of stripe A, then update version 5 of stripe A,
   cut short after its first beat.
#. Version 5 is decided stale while the commit is parked, and owes its
   record. Its cut beat must end that wait, and the commit's fold must
   finish and return its record. With the fault the last pass waits for
   ever.

Pipeline fault 25, a held version cut short behind a commit (``live1``):

#. Send commit version 6 of stripe A, then update version 1 of stripe A
   (distance 3, held), cut short after its first beat.
#. The held version's hold write stays open. The commit's fold must still
   read its own last beat. With the fault it waits for the held version's
   second beat, which never comes.

What the models leave out
-------------------------

.. list-table::
   :header-rows: 1

   * - left out
     - consequence
   * - 8 beats per update (pipeline model has 2)
     - a replay or fold read frees its place after 2 reads instead of 8,
       and the 8-cycle spacing that lets the accumulator do without
       forwarding is not checked. The model writes a line in A2 in one
       step
   * - more than one local fragment, and ``NUM_COLUMNS`` below ``L``
     - the write-out's fragment order within a beat and the half-rate
       passes are not checked. The model takes one read and one write per
       beat
   * - the sizes of the delta buffer (4), the sum buffer (2 beats at
       ``L`` = 4, 8 at ``L`` = 1), the read FIFO (16), the write queue
       (10), the 48 outstanding reads, the 16-entry fold queue and the
       8-entry apply queue
     - the model has 1, 2, 1, 1, 2, 2 and 2, so each wait is reached with
       fewer packets. Throughput and the read latency are not checked
   * - the finish's age of 8 cycles
     - the model stops S0 after 2 cycles (1 in the age run), since three
       packets keep a finish back for at most three cycles
   * - a finish register held while the next fold is ready
     - not reached, see Findings
   * - the own slot wait on the apply queue
     - not reached with a sum buffer of one fold, see Findings. Nor is
       its wait for a rejected packet's record in the queue
   * - a fold pass taken one cycle after the lane decides to take it
     - the model decides and takes a pass in one cycle, so the last
       pass's wait for an undecided first beat in D2 never stops it
   * - the record order against a commit in the message model
     - checked in the pipeline model only
   * - liveness at full pipeline model size
     - checked with two packets and two stripes only
   * - the three-cycle hold buffer read latency
     - the fold lane and the replay take a word in the cycle they read it
   * - 16 slots, 16-bit versions
     - the 3-bit version keeps the stale and ahead split and the place
       index ``v[1:0]``
   * - configuration packets in the pipeline model
     - the window port against a ``WINDOW_ENTRY`` write and a
       configuration read are not checked. Both take the port like a close.
       Nor is a configuration packet's wait in D2 for an empty apply queue
   * - MBIST and reset in the pipeline model
     - checked in the message model only
   * - credit loop delays, top registers, the input FIFO
     - credits return in the cycle they are freed, and ingress is a beat
       offered or not in every cycle
   * - malformed packets other than a cut after the first beat, and the
       outside-window check
     - neither changes ordering state
   * - lockstep of slices 1 to 3 in the pipeline model
     - every slice takes the same decision, so one is modelled
