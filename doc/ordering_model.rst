Ordering models
===============

The ordering, hold, replay and commit rules of the interface document are
checked with two Murphi models before the ordering unit is written. Both are
explicit-state models checked by Rumur. The message model
(``formal/murphi/eca_messages.m``) treats every unit as a process that
exchanges messages with the others, in any interleaving. The pipeline model
(``formal/murphi/eca_pipeline.m``) steps the slice pipeline of the
specification one clock cycle per rule, with the environment choosing the
ingress beats and the memory and completion handshakes in every cycle.

Both models are built and run by ``make -f formal/model.mk model`` into
``build/model/``. Each run ends with ``No error found`` and the number of
states explored, and the make target fails on any error or on a cover
point that was never reached. ``make -f formal/model.mk model-faults``
checks that each fault listed below is caught.

Message model
-------------

The model contains the host, the ordering unit with its slots, hold places
and replay entry, the hold buffer, the in-order pipeline behind the
decision, the accumulator lines, the memory stage, the memory with separate
read and write channels, and the completion queue.

The host sends updates and commits of two stripes with versions from the
expected version minus one to the expected version plus four, window entry
writes, and MBIST starts that select the window macro of slice 0, the
window macro of slice 1 or a hold buffer bank only. After its budget is
spent, it sends the version that a stripe with held versions waits for, as
a commit, whenever the engine is otherwise empty, so every held version can
drain. A reset can be given once at any point.

The ordering unit decides a packet atomically in the order of the interface
document and keeps one window copy per modelled slice. A held version is
read back by the replay entry through a request to the hold buffer and a
reply, and is applied when the reply arrives. A commit sends a fold request
to the memory stage, which issues its read only after every write of
earlier folds has been accepted. The fold pass in the accumulator needs the
read data, adds the line and the commit's own delta, sends the write and
leaves the line zero. The commit's record waits in the completion queue
until memory has accepted that write.

A message that its receiver does not expect stops the check with an error.
This covers hold data for a replay that was not requested, read data of
another stripe than the waiting fold, a fold write with no commit waiting,
and a record for a packet that the host has no record outstanding for.

Pipeline model
--------------

The pipeline model has the stage registers S0, D1, D2, A0, A1 and A2 of one
slice. The rule ``clock`` is one cycle, in which the environment chooses
whether an ingress beat is offered, whether memory returns the oldest read,
whether it accepts a write and whether the host takes a record. The host
chooses the next packet between cycles.

Within a cycle the model does the work of A2 (accumulator line, fold write,
record), then D2, then the window read of D1, then moves the stages and
fills S0. The other state is the slot table with expected versions, hold
places and a replay-due bit per slot, the hold buffer as one word per slot,
place and beat, the window macro, the replay entry, the accumulator lines,
the memory stage with its fold queue and outstanding writes, a read FIFO, a
write queue, the completion queue and the credits for all three.

The macro ports follow one convention. A replay beat reads the hold buffer
in the cycle it sits in S0. A first beat reads the window macro in the
cycle it sits in D1. D2 writes the hold buffer and the window in the first
cycle a beat sits in D2. A read and a write of one single-port macro (a
hold bank, or the window) in the same cycle is a conflict, and the read
waits.

.. list-table:: Model sizes
   :header-rows: 1

   * - item
     - message model
     - pipeline model
   * - stripes in the window
     - 2 (symmetric)
     - 2 (symmetric)
   * - slots
     - 1, so a second stripe meets table full and a closed slot is
       reopened by the other stripe
     - 2, so a slot closed by one stripe can be opened by the other
   * - versions
     - 3 bits, stale at distance 4 or more
     - 3 bits, stale at distance 4 or more
   * - window depth and hold places
     - 3, and 4 places per slot
     - 3, and 4 places per slot in two banks by version bit 0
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
     - 3
   * - queues and credits
     - 2 for ingress, pipeline, completion and folds
     - 2 read FIFO entries, 2 write credits, 2 completion credits
   * - delta
     - 1 for each applied version, modulo 8
     - 1 for each applied version and beat, modulo 4
   * - states explored
     - 5.6 million
     - 3.2 million
   * - time on 4 threads
     - about 100 s
     - about 30 s for the states and 150 s for the liveness check

The host's versions lie between the start value minus one and plus four in
the message model, and plus five in the pipeline model, which reaches the
distance-3 hold that meets the place of a version being replayed. Every
window entry starts at version 6, so the versions wrap within a run.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - a slot belongs to one stripe
     - invariant over all open slots
   * - a hold place holds at most one version
     - a hold into a busy place is an error, and a busy place holds a
       version of its own slot with the place's low version bits
   * - a line is touched only by its slot's stripe
     - every accumulator pass checks the owner of a used line
   * - versions of a stripe applied in order, each once
     - every apply is checked against a ghost expected version per stripe,
       kept apart from the slots and the window, and every accumulator pass
       against the next version in decision order
   * - a decision takes the expected version left by every earlier
       decision
     - pipeline model: a first beat decided from the window must read the
       ghost expected version
   * - memory after a commit equals the initial value plus the applied
       deltas
     - every fold write carries the count of versions applied up to its
       commit, and memory must equal it when the write is accepted
   * - a commit's writes land before the next commit's reads
     - a read of old data fails the memory check above
   * - replay data is the held packet's
     - each hold word holds the packet's identity, and a replay read of
       another packet's or an unwritten word is an error
   * - every record exactly once
     - the host keeps its outstanding packets and rejects any other record
   * - window copies of all slices agree
     - message model invariant
   * - all accepted work completes
     - liveness: from every state the engine can reach a state with every
       stage and queue empty and a record returned for every packet that
       is not held
   * - held versions drain
     - liveness: from every state a state with no held version and no
       outstanding packet is reachable

Rumur checks a liveness property as reachability from every explored
state. The memory and the host take their handshakes in some cycle but may
wait for any time, which is the meaning of "if the environment keeps
accepting". A repeated copy of a held version that blocked ingress would
fail the first liveness property.

The pipeline model has cover points that must be reached: a copy of a held
version, a first beat waiting for the window port because a close wrote it,
an ingress beat in D1 when a replay starts, and a replay read waiting for a
hold buffer write in its bank.

Decisions
---------

The interface and the specification leave the following open. The models
use the rule given here, and the ordering RTL must follow it.

#. D2 acts once, in the first cycle a beat sits there: decision, table
   update, hold buffer write, close with its window write, replay request
   and fold request. The beat then stays in D2 until it has its read FIFO
   entry, write credit and completion credit. A close made when the beat
   leaves D2 after a stall would come after the next first beat's window
   read, which the one-cycle port wait does not cover.
#. While version ``E + 1`` is replayed, the expected version of its slot is
   ``E + 1`` until the replay's first beat is decided in D2, where it
   becomes ``E + 2``.
#. An update of that stripe decided in between with version ``E + 1``
   completes as duplicate. The slot keeps a replaying bit from the replay's
   first read until its first beat is decided, and the decision compares
   against it as well as against the busy places.
#. A replay waits until the ingress packet that has begun to enter S0 has
   entered completely. Every beat of that packet passes D2 ahead of the
   replay, so an ingress packet is never split around a replay. The beat in
   D1 that the specification names is one of them.
#. A replay request is a due bit in its slot. The replay entry serves the
   due slots one at a time, and ingress waits at a packet boundary while
   any slot is due. The request steers the S0 entry in the cycle D2 makes
   it.
#. A replay read that waits for a hold buffer write leaves S0 empty for
   that cycle. No ingress beat takes its place.
#. A slot closes when D2 applies the last beat of a commit and no place of
   the slot is busy. A commit whose next version is held replays it
   instead and stays open.
#. The fold of a replayed commit is requested when the replay's first beat
   is decided, as for a commit from ingress.
#. A held beat leaves D2 without credits, and a held packet's record is
   returned by its replay.

Findings
--------

The specification's replay rule, taken as written, applies a held version
with data that was never written. When an ingress packet's first beats
have passed D2 and been held as the version after the one being replayed,
its remaining beats wait behind the replay. The replay's last beat then
starts the replay of that packet, which reads hold buffer words that its
own later beats have not yet written (fault 5). The same split breaks the
folds when both packets are commits. An ingress commit of stripe B whose
first beat passes ahead of a replayed commit of stripe A issues its reads
first, but its last beat reaches D2 after the replay's beats, which then
take B's read data from the in-order read FIFO. Decision 4 removes both
cases, and the pipeline model passes with it.

Advancing the expected version to ``E + 2`` when the replay of ``E + 1``
starts lets the beat that passes ahead of the replay apply ``E + 2`` before
``E + 1`` (fault 2). Decision 2 keeps ``E + 1`` until the replay's first
beat is decided.

The window port wait, the rule that a fold reads only after the earlier
fold's writes are accepted, the hold bank wait, the duplicate answer for a
copy of a held version and the zeroing of every slice's window after MBIST
are each needed. Removing any one of them fails a check (faults 1, 3 and 4
of the message model, 3 and 4 of the pipeline model).

A replay request arriving while another replay runs was not reached at
this size. It needs held versions in two stripes and at least four host
packets, which makes the pipeline model too large for the time limit. The
due bits of decision 5 serve it, but the case is unchecked.

Fault runs
----------

The constant ``FAULT`` in each model puts back one fault. Each trace below
is written as a testbench case. Versions are those of the model (3 bits,
every stripe at expected version 6 at the start and 0 after a reset). A
testbench at full size uses 8 beats and ``E = 6`` for the same order.

.. list-table::
   :header-rows: 1

   * - model
     - fault
     - check that fails
   * - message
     - 1: a copy of a held version waits for its place (R2-1)
     - liveness "all accepted work completes"
   * - message
     - 3: a fold reads before the earlier fold's write is accepted (DR3)
     - memory after a commit
   * - message
     - 4: MBIST zeroes only the selected slice's window (R2-4)
     - window copies agree
   * - pipeline
     - 2: the expected version advances when a replay starts
     - version applied out of order
   * - pipeline
     - 3: a first beat reads the window in the cycle of a close (R2-3)
     - decision took a stale window entry
   * - pipeline
     - 4: the replay read ignores the hold write in its bank
     - hold data not expected
   * - pipeline
     - 5: a replay starts in the middle of an ingress packet
     - replay read of a hold beat that was never written, or read data of
       another fragment beat

Message fault 1, repeated held version:

#. After a reset, send commit version 1 of stripe A, then commit version 2
   of stripe A. Both are held.
#. Send a second copy of version 1 of stripe A, then version 0.
#. The copy must complete at once as duplicate, and versions 0, 1 and 2
   must then be applied. With the fault the copy waits for place 1, which
   only the replay started by version 0 frees, and version 0 stands behind
   the copy.

Message fault 3, back-to-back commits of one stripe:

#. Send commit version 6 of stripe A, then commit version 7, with
   ``mem_w_ready`` low.
#. The fold of version 6 reads, passes and queues its writes.
#. The fold of version 7 must not read before those writes are accepted.
   With the fault it reads old data and the fragment loses the delta of
   version 6.

Message fault 4, MBIST over one window macro:

#. With the engine idle and stripe A at expected version 6, start MBIST on
   the window macro of slice 0 only.
#. Every lane must then decide an update of stripe A as version 0 expected.
   With the fault slice 1 keeps version 6 and the lockstep signatures
   differ.

Pipeline faults 2 and 5, a version held right behind a replay:

#. Send update version 7 of stripe A. It is held.
#. Send update version 6 of stripe A and, with no gap on ingress, commit
   version 0 of stripe A.
#. The last beat of version 6 applies it and requests the replay of 7,
   while the first beat of version 0 is in D1.
#. Version 0 must be held with all its beats and applied after 7, and its
   fold must equal the sum of versions 6, 7 and 0. With fault 2 version 0
   is applied before 7. With fault 5 its later beats wait behind the replay
   of 7, and its own replay reads their unwritten words.

Pipeline fault 5 with two folds:

#. Send commit version 7 of stripe A. It is held.
#. Send update version 6 of stripe A and, with no gap on ingress, commit
   version 6 of stripe B.
#. The first beat of B's commit passes ahead of the replay of A's commit 7
   and issues B's fold reads.
#. Both folds must write the sums of their own stripes. With the fault the
   replay's fold passes take the read data of B's later beats.

Pipeline fault 3, slot close during a first-beat decision:

#. Send commit version 6 of stripe A with no other slot of A open.
#. Send update version 7 of stripe A so that its first beat is in D1 in
   the cycle the last beat of 6 closes the slot.
#. The first beat must wait one cycle for the window port and be decided
   with expected version 7, so version 7 is applied. With the fault it
   reads 6 from the window and holds version 7 for a version that was
   already applied.

Pipeline fault 4, replay read against a hold write in the same bank:

#. Send update version 7 of stripe A. It is held in bank 1.
#. Send update version 6 of stripe A, then with no gap commit version 7 of
   stripe B, which is held in bank 1 of its own slot.
#. The first beat of B is in D1 when the replay of A's version 7 starts,
   and its hold write in D2 meets the replay's first read in bank 1.
#. The read must wait one cycle, and both versions must later apply with
   their own data.

What the models leave out
-------------------------

.. list-table::
   :header-rows: 1

   * - left out
     - consequence
   * - 8 beats per update (pipeline model has 2)
     - a replay frees its place after 2 reads instead of 8, so the place
       alone covers less time, and the 8-cycle spacing that lets the
       accumulator do without forwarding is not checked. The model writes
       a line in A2 in one step.
   * - more than one local fragment, and ``NUM_COLUMNS`` below ``L``
     - repeated passes of one beat and the half-rate register path are not
       checked
   * - 16 slots, 16-bit versions
     - the 3-bit version keeps the stale and ahead split and the place
       index ``v[1:0]``
   * - configuration packets in the pipeline model
     - the window port against a ``WINDOW_ENTRY`` write and a
       configuration read are not checked. Both take the port like a close.
   * - MBIST, reset and table full in the pipeline model
     - checked in the message model only
   * - credit loop delays, top registers, the input FIFO
     - credits return in the cycle they are freed, and ingress is a beat
       offered or not in every cycle
   * - malformed packets and the outside-window check
     - neither changes ordering state
   * - lockstep of slices 1 to 3 in the pipeline model
     - every slice takes the same decision, so one is modelled
