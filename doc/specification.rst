Feodosia-ECA specification
==========================

Feodosia-ECA is the erasure-coded replica apply engine of a storage target
NIC. Its ports, packets, records and registers are defined in the interface
document, which this specification does not repeat. It is built in ASAP7 at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as a top level, ``eca_top``,
and four instances of one hardened slice, ``eca_slice``.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - units
   * - ``eca_top``
     - 1
     - ``eca_ingress``, ``eca_spine``, ``eca_completion``,
       ``eca_mem_stage``, ``eca_mbist_ctrl``, ``eca_reset_sync``
   * - ``eca_slice``
     - ``u_slice0`` to ``u_slice3``
     - ``eca_slice_in``, ``eca_order``, ``eca_hold``, ``eca_fold_lane``,
       ``eca_gf_array``, ``eca_accum``, ``eca_slice_out``,
       ``eca_bist_collar``

Slice ``k`` owns bytes ``16k`` to ``16k+15`` of every beat (its lane). Every
slice holds an identical ordering unit and takes the same decision in the
same cycle. The top uses slice 0 for credits, fold requests and completion
records, and compares the lockstep signature of slices 1 to 3 with slice 0.

The sizing parameter ``NUM_COLUMNS`` (2 to 4, default 4) is the number of
GF multiplier columns in each slice. With more local fragments than columns,
a beat passes the accumulator pipeline twice (fragments 0 and 1, then 2
and 3) from a register, so such stripes are applied at half rate. A fold
pass can take A0 between the two. With ``NUM_COLUMNS`` below ``L`` a plain
update completes in 18 cycles, over the limit of 14, so the build has four
columns.

Register map
------------

Every configuration packet is decided by the ordering unit of each slice,
which returns the record with its status. Registers held in the top are
read as 0 there, and the top's completion unit fills in their value when
the record passes. The rejection counts are the one exception to this
split: the slices do not know their indices and return bad register, and
the completion unit turns a read of a count into status applied with the
count as its value. A write keeps bad register.

.. list-table::
   :header-rows: 1

   * - index
     - register
     - held in
   * - 0x0000, 0x0020 + r
     - ``COEF_TABLE``, ``COEF_ROW(r)``
     - ``eca_gf_array`` of each slice
   * - 0x0001 to 0x0003
     - ``WINDOW_BASE``, ``WINDOW_DEPTH``, ``LOCAL_FRAGMENTS``
     - ``eca_order`` of each slice
   * - 0x0100 + e
     - ``WINDOW_ENTRY(e)``
     - window macro of each slice
   * - 0x0004 + j, 0x0008 + j
     - ``FRAG_BASE_LO(j)``, ``FRAG_BASE_HI(j)``
     - ``eca_completion``
   * - 0x0010, 0x0200 + m
     - ``MBIST_START``, ``MBIST_RESULT(m)``
     - ``eca_mbist_ctrl``, read through ``eca_completion``; the done and
       fail bits of ``MBIST_RESULT(m)`` are the levels of the collar of
       macro ``m``
   * - 0x0011
     - ``STATUS``
     - ``eca_completion``
   * - 0x0030 + s
     - ``REJECT_COUNT(s)``, release 1.2
     - ``eca_completion``

Each count steps on the handshake of an update record at ``cpl_valid`` and
``cpl_ready``, after the completion queue, so a count sees records in the
order in which they leave. Statuses 1, 2, 3, 4 and 7 are returned only in
update records, so the record's status field alone selects the count. A
count read takes its value when the read's record enters the completion
unit's arrival register.

Memories
--------

Every macro stands behind a wrapper, and every macro input is driven
straight from a register. The MBIST collar multiplexer sits ahead of that
register. Read data is registered with no test logic ahead of its
register. The register's own load enable is the only gate on that path.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per slice
     - wrapper
     - address
   * - stripe-version window
     - ``fakeram_256x64``
     - 1
     - ``eca_sram_256x64``
     - stripe tag bits 7:0; data bits 15:0 used
   * - hold buffer, bank ``beat[0]``
     - ``fakeram_256x128``
     - 2
     - ``eca_sram_256x128``
     - ``{slot, v[1:0], beat[2:1]}``
   * - accumulator, fragment ``j``, half ``h``
     - ``fakeregfile_128x64`` (two-port)
     - 8
     - ``eca_rf_128x64``
     - ``{slot, beat}``

Slice interface
---------------

Every slice port except ``rst_n`` and the scan ports is registered inside
the slice next to its pin. ``rst_n`` has no pin register and drives the
synchronous reset of every unit of the slice straight from the pin. All
four slices receive the same values on their inputs in the same cycle,
except ``in_data``, ``mem_r_data`` (their own lanes) and ``bist_select``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's spine
   * - ``in_valid``
     - in
     - 1
     - a beat is present; sent only against a credit
   * - ``in_last``
     - in
     - 1
     - last beat of a slice packet
   * - ``in_header``
     - in
     - 64
     - header of the packet, on every beat
   * - ``in_data``
     - in
     - 128
     - this slice's lane of the beat
   * - ``in_credit``
     - out
     - 1
     - one pulse for each input FIFO entry freed; 8 pulses after the
       initialisation walk
   * - ``cpl_valid``
     - out
     - 1
     - a completion record
   * - ``cpl_data``
     - out
     - 64
     - the record, as in the interface document
   * - ``cpl_commit``
     - out
     - 1
     - the record is a commit's, to be held until its fold's writes are
       accepted
   * - ``cpl_config``
     - out
     - 1
     - the record is a configuration packet's
   * - ``cpl_credit``
     - in
     - 1
     - one pulse for each completion queue entry freed (8 at reset)
   * - ``mem_fold_valid``
     - out
     - 1
     - a commit has been parked: issue its fold reads
   * - ``mem_fold_tag``
     - out
     - 40
     - its stripe tag
   * - ``mem_fold_frags``
     - out
     - 3
     - the number of local fragments ``L`` it folds
   * - ``mem_r_valid``
     - in
     - 1
     - a read beat, pushed into the read FIFO (16 entries)
   * - ``mem_r_data``
     - in
     - 128
     - this slice's lane of the read beat
   * - ``mem_r_credit``
     - out
     - 1
     - one pulse for each read FIFO entry freed
   * - ``mem_w_valid``
     - out
     - 1
     - a fold write beat
   * - ``mem_w_data``
     - out
     - 128
     - this slice's lane of it
   * - ``mem_w_tag``, ``mem_w_frag``, ``mem_w_beat``
     - out
     - 40, 2, 3
     - stripe tag, fragment and beat of the write, for its address
   * - ``mem_w_credit``
     - in
     - 1
     - one pulse for each write queue entry freed (10 at reset)
   * - ``cfg_lockstep``
     - out
     - 16
     - signature of the ordering decision, compared by the top: bit 0 a
       pass issued, 1 a beat leaves D2, 2 a decision taken, 3 a replay
       beat, 7:4 status, 11:8 slot, 12 hold write, 13 window write, 14
       fold request, 15 record. Bits 11:4 are compared only in cycles
       where any of bits 15:12 and 3:0 of slice 0 is set
   * - ``cfg_idle``
     - out
     - 1
     - no open slot and every fold write accepted
   * - ``bist_active``
     - in
     - 1
     - MBIST owns the macros
   * - ``bist_valid``
     - in
     - 1
     - a March operation
   * - ``bist_write``
     - in
     - 1
     - write (1) or read and compare (0)
   * - ``bist_addr``
     - in
     - 8
     - word address; accumulators take part only below 128
   * - ``bist_data``
     - in
     - 1
     - data background bit, written to or expected in every bit
   * - ``bist_select``
     - in
     - 11
     - this slice's local macros taking part
   * - ``bist_fail``
     - out
     - 11
     - per local macro, a read compared wrong. The bits for an operation
       present at the slice's ``bist_`` pins in cycle ``t`` are at the
       ``bist_fail`` pins in cycle ``t + 6``
   * - ``bist_done``
     - out
     - 11
     - per local macro, the collar's done bit: the macro was selected at
       the start of the last run and that run's final write reached its
       top word
   * - ``bist_failed``
     - out
     - 11
     - per local macro, the collar's fail bit: a read of the last run that
       the macro took part in compared wrong
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - scan chains, tied low in RTL and stitched after placement

The top sends a configuration packet to the slices as a one-beat slice
packet with the host's lane 0 (bytes 0 to 15) copied into every lane,
except ``COEF_TABLE``, which goes as a four-beat slice packet whose beat
``q`` carries host bytes ``16q`` to ``16q+15`` of each of rows ``4q`` to
``4q+3`` (``in_data`` bits ``128q+127:128q``) in every lane. Every slice
so holds the whole table.

An update that ``in_last`` cuts short at the host (a malformed beat after
its first, see the interface document) ends at the slices with a cut beat:
after the packet's beats ahead of the malformed one, the top sends one more
beat, against an input credit, with ``in_last`` high and opcode 0xF in
``in_header`` bits 63:60 (bits 59:0 are the packet's), and then nothing
until reset. A malformed first beat sends nothing. The cut beat leaves D2
without a pass, a record or a hold buffer write. The top's malformed record
stands for the packet, so the cut beat ends a fold's wait for the packet's
record (see Sharing A0). S0 stays inside the packet until reset, so no
replay starts after it, and a held or parked version that it cut keeps its
hold buffer write open, so no fold reads its missing beats.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - input
     - pin registers; the input FIFO (8 beats) is bypassed when empty
   * - S0
     - entry: a replay beat takes it first, else the ingress beat. A
       replay beat's hold buffer read is issued here.
   * - D1
     - first beat: tag compare against 16 slots, window macro read;
       replay data registered
   * - D2
     - decision, table update, hold buffer write, fold request. The only
       stage that changes ordering state.
   * - apply queue
     - 8 entries of passes and records that D2 has issued, bypassed when
       empty
   * - A0
     - accumulator read address; coefficient table read; multiply stage 1
   * - A1
     - accumulator read data registered; multiply stage 2; read FIFO data
       registered for a fold
   * - A2
     - XOR, accumulator write, fold write data, completion record
   * - output
     - pin registers

Stages S0 to D2 stall together. The A stages never stall, so an operation
enters A0 only with all it needs: for a fold pass room in the sum buffer,
and for an operation that ends a packet a completion credit, which D2
takes when it issues the operation. A0 takes one pass per cycle, from the
fold lane or from the apply queue (see Sharing A0). A plain beat leaves D2
once, or twice when ``NUM_COLUMNS`` is below ``L``. Each pass reads the accumulator line,
registers it, XORs the product (and for a fold the memory data) and writes
the line back (zero for a fold) three cycles after the read. The next
version of a stripe reaches a line at least 8 cycles after the last pass
that touched it, so no forwarding is needed.

The coefficient table is read in A0, after the decision, so a table written
by a configuration packet applies to every beat decided after it.

The window macro has one port. A close or a ``WINDOW_ENTRY`` write in D2
takes the port, and a first beat that would read it in D1 in that cycle
waits one cycle. Tags are compared in D2 against the table as updated by
every earlier decision, so a stripe that closes just ahead of its next
version is taken from the window entry, which was written before that
read.

A replay starts when D2 applies the last beat of version ``E`` and
``E + 1`` is held. Its eight beats then enter S0 ahead of ingress. The
expected version becomes ``E + 1`` at once, and the place of ``E + 1``
stays busy until its last beat has been read. A beat that already sits in
D1 when the replay starts passes D2 first. A replay read that meets a hold
buffer write of that beat in the same bank waits one cycle.

Folds
-----

A commit does not wait in the pipeline for its memory data. When D2 decides
the first beat of a commit at distance 0 on a stripe that is not folding,
the commit is parked: its eight beats are written to the hold buffer at the
place of its own version, as a held version's are, the stripe is marked
folding, the slot joins the fold queue (16 entries of a slot number) and
the fold is requested on ``mem_fold_valid``. Parking takes no accumulator
pass, so ingress goes on at one beat per cycle. A held commit that becomes
the next version of its stripe, after D2 or a fold has applied the version
before it, is parked in the same way straight from its place, with no
replay.

A parked commit is applied when its fold finishes. Until then the stripe's
expected version stays at the commit's version, so a copy of the commit is
a duplicate, later versions up to the window depth are held, and a version
beyond them is rejected as beyond window. Nothing of a folding stripe is
applied before its fold, so its accumulator lines keep their sums until the
fold zeroes them. Its slot stays open. A first beat that needs a new slot
while all 16 are open waits undecided in D2 if any open slot is only
folding (no held version), since that slot closes when its fold finishes.
It is rejected as table full only when no such slot exists.

The fold lane serves the fold queue in order. It reads the head commit's
beats from the hold buffer into a delta buffer, ahead of need, a beat of a
commit that D2 is still writing only once D2 has written it (a version that
D2 writes at another place of the slot does not hold the reads), and passes
each beat once through A0, or twice when ``NUM_COLUMNS`` is below ``L``,
like a plain beat: the pass reads the stripe's ``L`` accumulator lines of
that beat, adds the products of all ``L`` columns and writes zero back. The
``L`` sums of 128 bits go to a sum buffer, a ring of eight sums (two beats
at ``L`` = 4). The write-out takes one sum per cycle, fragment by fragment
within a beat, XORs it with the next read FIFO entry and sends it to
``mem_w`` against a write credit. A pass enters A0 only when the ring has
room for its beat's ``L`` sums, and a sum's room is free again once it has
been written out. A sum can be written out from the cycle after its pass
has written it, so with two passes a beat the write-out starts on the
first pass's fragments, and the ring keeps one write per cycle for every
``L`` and ``NUM_COLUMNS``. The place of
the parked commit is free once its last beat has been read. The commit's
record (applied) leaves with its last pass, and the top holds it until the
fold's last write has been accepted. Commit records and fold writes come in
the same order, so the top counts the folds whose last write has been
accepted.

A fold finishes when its last pass enters A0. Its finish acts as a D2
finish of an applied version does: the expected version advances, the
stripe stops folding, and the next held version becomes due, or is parked
if it is a commit, or else the slot closes and writes its window entry. The
finish waits in a register until a cycle in which D2 takes no decision,
does not finish a version and does not request a fold. From the cycle in
which the fold's last pass is ready until its finish has taken effect, a
first beat of the same stripe waits undecided in D2, so that no packet of
the stripe is decided between the commit's record and the finish. A first
beat that waits in D1 or D2 across a close, or moves from D1 to D2 in its
cycle, takes the written window entry, and D2 drops the closed slot from
its tag match. D2 stays the only writer of ordering state in any one
cycle. While a finish waits, D2
takes A0 ahead of the fold lane, and the fold lane's next last pass waits
until the register is free, so a finish waits about three cycles, or until
D2 gets the completion credit that it waits for. A finish that has waited
8 cycles stops S0 from taking a new beat, ahead of any hold buffer read,
until it is taken. D1 and
D2 then empty or hold later beats of a packet, so the finish is taken
within 3 more cycles, unless D2 waits for a completion credit.

Sharing A0
~~~~~~~~~~

D2 does not hand its passes to A0 directly. Every operation that D2 issues
for A0 (a pass of a plain or replayed beat, a record, or both) takes one
entry of the apply queue, a FIFO of 8 entries. D2 issues only into a free
entry, counting the one that A0 takes from the queue in the same cycle,
and otherwise waits as before: for a completion credit, for a slot
to close, or, for a configuration packet, for an empty queue. A version is
applied when its last beat leaves D2 into the queue, so a held commit is
parked only once every pass of the version before it is queued. Each cycle A0 takes the fold lane's pass if it has one,
else the queue's head, else D2's operation of that cycle straight from D2,
so an empty queue adds no cycle to a plain update. Parked commit beats and
held beats only write the hold buffer and take no entry.

The cycles in which D2 parks a commit's beats leave A0 free for the queue,
and the cycles in which the fold lane takes A0 fill it. Per commit, D2
parks for 8 cycles and the fold takes A0 for 8 (16 when ``NUM_COLUMNS`` is
below ``L``), so the queue takes up the difference in time between them.
It holds the 8 entries that one commit's parking can drain. With commits
no closer than one in every four updates and ``NUM_COLUMNS`` at least
``L``, ingress therefore runs at one beat per cycle. Commits that follow
each other directly leave A0 free for more cycles than the queue can
fill, and ingress loses about the difference once their folds run.
These figures are measured, not required. In bursts of 64 plain updates
at ``L`` = 4 and a read latency of 32, ingress ran at 0.823 beats per
cycle with a commit in every second update and at 0.330 with a commit in
every update (release run R22, top testbench, ``workload``,
``behind_commits_every2_beats_per_cycle`` and ``_every1_``). A
four-fragment fold writes 32 beats, so over longer runs of such traffic
the write channel bounds ingress at 0.5 and 0.25 beats per cycle.

The fold lane goes first, with two exceptions, which both apply at once:

#. While a finish waits in its register, the queue's head and D2 go first,
   so that D2 can reach a cycle in which the finish is taken.
#. A fold pass waits while the queue, or D2's operation of that cycle
   (issued or still waiting for a completion credit), holds an entry of
   the fold's own stripe (tag bits 7:0), a pass or a record. The fold's
   sums must include every pass of its stripe that was decided before the
   commit, and the stripe's records keep their order. Once the commit is
   parked, no packet of its stripe is decided for A0 until its fold
   finishes, except a rejected one, so this only delays a fold's first
   pass, or a pass that meets a rejected packet's record. The last pass,
   which carries the commit's record, also waits while a rejected packet
   of the stripe that D2 has decided still has its last beat or its cut
   beat to come, and
   while D2 holds an undecided first beat of the stripe that the fold does
   not hold back (see Folds).

Configuration packets carry fields that the queue does not keep. A
configuration packet waits in D2 until the queue is empty and takes A0
straight from D2 in a cycle in which the fold lane takes none. A
configuration write already needs the engine idle.

A fold pass is ready when its beat is in the delta buffer, the sum buffer
has room for its sums and, for a last pass, a completion credit is free and
the finish register is empty. A ready pass waits for A0 for at most 8
cycles behind passes and records of its own stripe (the queue drains one
entry per cycle while it waits) and for at most 11 cycles while a finish
waits, so it enters A0 within 19 cycles under any traffic while completion
credits come back (``cpl_ready`` high and no commit record waiting for its
last write). The cycles in which a last pass waits for a rejected packet
of its stripe to bring its last beat or its cut beat to D2 follow the
ingress and are not counted. At most one packet can hold a last pass so, since the first beat
of the next one waits for the fold, and that packet's record then counts
among the 8 queue entries. An undecided first beat of the stripe that the
fold does not hold back meets only a last pass that was not ready at the
start of the cycle. The testbench measures this wait with plain updates
streaming behind commits, and an assertion in the fold lane checks the
bound in every run.

Records of one stripe keep their order. A fold's first pass waits for the
stripe's queued passes, its last pass for the records of the stripe's
packets decided before it, and the stripe's packets that come later wait
for its finish. A fold's record can leave ahead of the records of other
stripes' packets that sit in the queue, which the interface allows.

The hold buffer has one port per bank. Its banks are interleaved by beat,
so a run of beats alternates banks. A D2 write wins its bank. The fold lane
reads next, and a replay read last. A fold read that loses its bank tries
again the next cycle. The hold buffer read takes three cycles, so the delta
buffer holds four beats, which keeps the fold lane at one pass per cycle
through one slip.

The top keeps fold requests in a queue and issues each fold's reads in
request order, at one per cycle, while fewer than 48 reads are outstanding
(``mem_ar`` accepted, ``mem_r`` not yet). A slot folds once at a time, but
a fold can finish before all its reads have been issued, and its slot's
next commit is then requested too. Only one finished fold can have reads
left, since the sum buffer holds at most one fold ahead of the write-out,
so the queue has 17 entries. A fold of a stripe whose earlier fold still has a write that
``mem_w`` has not accepted waits, with every fold behind it, until that
write has been accepted (DR3). The top keeps one bit per window entry for
this, set at a fold's first read and cleared when its last write is
accepted. ``mem_r_ready`` is high while the slices' read FIFOs have room
for one more beat after the beats already accepted, counting the beat
accepted in the same cycle.

Latency
-------

The engine's latency is counted from the handshake of an update's last
ingress beat to the first cycle in which ``cpl_valid`` shows its record,
with ``cpl_ready`` high and nothing else in the pipeline.

.. list-table::
   :header-rows: 1

   * - cycle
     - plain update
   * - 0
     - handshake into the top's ingress register
   * - 1
     - spine register beside the slice pair
   * - 2
     - slice input register
   * - 3, 4
     - ordering decision (D1, D2) on the first beat; later beats follow it
   * - 5
     - accumulator read address and multiply stage 1 (A0)
   * - 6
     - read data registered and multiply stage 2 (A1)
   * - 7
     - XOR, line written, record built (A2)
   * - 8
     - record in the slice's output register
   * - 9, 10
     - completion queue, ``cpl_valid`` output register

A plain update so completes in 10 cycles, against the limit of 14. A
commit's engine latency is counted from the later of its last ingress beat
and its last read beat (the ``mem_r`` handshake) to its record, less the
cycles in which its writes wait for ``mem_w_ready`` and the ``L - 1``
serial transfers of its last beat on the one write channel, which are
memory port time. Its budget is 12 cycles: four for the read beat to reach
the read FIFO, six for its write to reach ``mem_w``, and two for the record
to follow the acceptance.

The read-modify-write of one accumulator line takes 3 cycles from read to
write, against the limit of 6. The ordering compare of the 40-bit tag
against 16 slots and of the 16-bit version takes the one cycle D2.

Throughput
----------

Plain updates are applied at one 64-byte beat per cycle as long as
``NUM_COLUMNS`` is at least the number of local fragments. Beats cross
from the top to the slices against credits for the 8-entry input FIFO, and
the credit loop (top register, spine, slice input, FIFO pop, credit
register, spine, top counter) takes 6 cycles, so 8 credits keep the stream
full.

Commits are parked in D2 at one beat per cycle and folded by the fold
lane at one pass per beat, so every 8-beat update, commit or not, takes A0
for 8 cycles (16 when ``NUM_COLUMNS`` is below ``L``), and write-back
drains one fragment beat per cycle once the read stream runs, for any
``L`` and ``NUM_COLUMNS``. Plain beats and fold passes share A0 through the apply queue (see
Sharing A0), so ingress mixed with commits runs at one beat per cycle. The
workload run measures plain updates with a commit in every eighth update
at ``L`` = 1 to 4, and at ``L`` = 4 with a commit in every fourth and
every sixteenth.
Back-to-back commits with ``L`` = 4 need 32 write cycles for 8 ingress
beats, so they fill the slots, and new stripes then wait for a fold to
finish: ingress follows the write channel.

The read latency ``R`` is counted from a read's ``mem_ar`` handshake to the
``mem_r`` handshake of its data. The design point is ``R`` = 32 cycles.
Reads are issued at one per cycle while fewer than 48 are outstanding, so
the read stream runs at full rate up to ``R`` of about 48 cycles and at
about 48 / ``R`` beats per cycle above it, with no deadlock and no lost or
reordered fold. A reset (DR9) needs every outstanding read back within the
256-cycle walk, which holds for ``R`` up to about 200. The read FIFO (16 beats per slice) only covers the credit
loop between the top and the slices (about 8 cycles), because the memory
system holds read data while ``mem_r_ready`` is low. Write credits for
the top's 10-entry write queue gate each write of the write-out, and the
queue depth is
the write credit loop (A0 to A2, slice output, spine, queue, accept,
credit, spine, slice counter).

Clocking and reset
------------------

There is one clock, ``clk``, with the SDC clock named ``clk`` in every
mode. There are no other clocks and no clock-domain crossings.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - held by case analysis
   * - ``func``
     - 1.0 ns
     - MBIST active register 0, ``scan_en`` 0
   * - ``mbist``
     - 1.0 ns
     - MBIST active register 1, ``scan_en`` 0
   * - ``shift``
     - 10 ns
     - ``scan_en`` 1

Timing is signed off for setup at SS (0.63 V, 100 C) and for hold at FF,
with the kit's one extraction at both corners, 30 ps setup and 8 ps hold
uncertainty, 5% derates early and late on cells and nets, and 10% on the
macros, whose Liberty views are typical only. Every figure that rests on
those views is an estimate.

Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind the wrapper
``eca_clock_gate``, with the test enable on ``scan_en``. The clock tree of
each slice is built inside the slice. The top's tree runs down the spine
and is balanced against the slices' insertion delay from their timing
views.

Both edges of ``rst_n`` pass ``eca_reset_sync``, two flops without a
clear, so no register of the engine changes between clock edges. The
synchronizer's output falls at the second rising edge after ``rst_n``
falls and from that edge masks ``in_ready``, ``cpl_valid``,
``mem_ar_valid``, ``mem_w_valid`` and ``mem_r_ready``. One register later
it resets the top's units, and one spine register later the slices, whose
units take it straight from the slice's pin. Every register of the engine
is therefore cleared by the fourth edge, after the handshakes, and held
while ``rst_n`` stays low, the slice input FIFOs and the credit counts of
both sides in the same cycle. Release takes the same path: the masks rise
at the second edge after ``rst_n`` rises, while the units' registers, in
reset until the fourth, still hold the handshakes low. A pulse that
spans two rising edges is seen by the synchronizer whatever its phase, and
that reaches every register. The minimum of 16 cycles leaves the rest as
margin. Only control registers are reset. Data registers are qualified by reset valid
bits.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input delay
     - output delay
   * - ingress, completion
     - north
     - 0.40 ns
     - 0.40 ns
   * - memory port (``mem_*``)
     - south
     - 0.50 ns
     - 0.55 ns
   * - scan, in ``shift``
     - north
     - 4.0 ns
     - 4.0 ns

Budgets count from the mean clock arrival at the registers. Every port is
driven by ``BUFx2_ASAP7_75t_R``, with a load of 4 fF, and 8 fF on
``mem_*``. Every top port is registered next to its pin, except
``rst_n``, the scan ports, and the five handshakes that the reset masks,
which leave their registers through a gate with the synchronizer's output.
At the slice
boundary the top is given 0.45 ns of each cycle ahead of a slice input and
0.45 ns behind a slice output, so the slice's own side of a port path has
0.55 ns. For a port that the slice registers next to its pin (see Slice
interface), that side is a register and a short wire, and the top's side
is a register, a spine wire and at most one register stage of the spine.
The slice's side of ``rst_n`` is the reset net of every unit in the
slice.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - slice core
     - 135.54 x 203.31 um (2:3)
   * - die
     - 318.06 x 434.43 um (about 3:4)
   * - spine
     - 47 um wide, full height
   * - channels
     - 10 um along the north and south edges, 8 um between the pairs

The die width is two slices and the spine (2 x 135.54 + 46.98 =
318.06 um). Its height is two slices, the two edge channels and the
channel between the pairs (2 x 203.31 + 2 x 10 + 8 = 434.62 um), with
each position rounded down to its grid, which gives 434.43 um and
channels of 9.98, 7.95 and 9.87 um. ``u_slice0`` sits north-west in R0,
``u_slice1`` north-east in MY, ``u_slice2`` south-west in R0 and
``u_slice3`` south-east in MY, so every slice has its pin edge on the
spine. The slice's pins run north to south in the order ingress,
configuration and MBIST, scan, completion, memory, which suits both pairs.

A slice holds 5,758 um2 of macros (2 x 1,404.5 for the hold buffer, 702.2
for the window and 8 x 280.9 for the accumulators). The plan's core of
109 x 163 um left about 4,190 um2 for cells at 56%, sized for 24,000
cells. The slice synthesizes to 48.5k cells with the fold lane, the apply
queue and the collars' results. Following the plan's rule that a level off
its estimate gets its planned size corrected, the core is 27,557 um2,
which routes at 56.3% (the floorplan document has the derivation). The macros stand in columns along the west edge with their pins
facing east: hold buffer 0 with the window, hold buffer 1, then two columns
of four accumulators next to the logic, with collar channels of about 5 um.
Logic fills the 70 um of rows between the macros and the pin edge.

The top owns the die edges only over the spine and the edge channels. The
1,158 memory pins are spread along the south edge and reach the spine
through the south channel, and the 896 north pins do the same through the
north channel. The spine carries about 1,080 vertical signals at
mid-height against about 2,600 vertical tracks on M3, M5 and M7 over its
47 um.

Layers: slices use M1 to M6, with their pins on M6. The top routes signals
up to M7 and uses M8 and M9 for power.

Power
-----

The slice grid uses M1 rails, M2 and M3 stripes, and M5 and M6 straps. The
top grid uses M7, M8 and M9, with supply bumps on a 40 um pitch on M9 as
the sources. The static drop limit of 3% is shared as 2% in the top and 1%
in a slice, since the drops add. Macro power is taken as 6 mW for each
256x128, 4 mW for each 256x64 and 3 mW for each 128x64 macro, so 40 mW per
slice before logic. These are estimates.

Test
----

MBIST runs March C- (10 operations per word) from one sequencer in the
top over the selected macros of all four slices in parallel. A 256-word
pass takes 2,560 cycles, the final walk 256, so a run over all 44 macros
takes about 2,840 cycles from its start packet to its record, against the
limit of 4,000. The accumulators (128 words) take part only in operations
below address 128. Each slice compares read data after the functional read
register.

Each collar keeps its own macro's done and fail bits. A collar takes part
in a run when it is selected as the run starts (``bist_active`` rises), and
only then clears its bits. It sets fail at its first read that misses, and
done when the run ends if its macro's last operation of the run was the
final walk's write to its top word (255, or 127 for an accumulator), so a
collar that never ran keeps done low. The slices bring every collar's done
and fail bits to the top as levels (``bist_done``, ``bist_failed``), and
``MBIST_RESULT(m)`` reads them. The first failing address is captured in
the top, from the sequencer's address, in the cycle in which the collar's
fail level rises. A selected macro that is failed or not done at the end
of the run counts as failed in the start packet's record. The per-read
``bist_fail`` pulses of the slices are not used by the top.

Scan replaces every flop except the reset synchronizer's with an
``SDFHx*`` flop after the floorplan, and stitches chains by location after
global placement. Each level has ``ceil(flops / 550)`` chains of at most
600 flops. Slice chains pass straight to top ports, so no chain crosses a
level and all four slices have the same order. ``SDFHx*`` has only an
inverted output, so a chain inverts the data at every flop that it passes
through that inverter.

Replay rules
------------

The ordering models (see the ordering models document) fixed the replay
rules that the plan left open. The ordering unit follows them.

#. D2 acts once, in the first cycle a beat sits there. A beat that then
   waits in D2 for credits or a free entry of the apply queue changes no
   state again. A first beat that waits for a slot to close has not acted
   yet.
#. A replay request is a due bit in its slot. While any slot is due,
   ingress waits at a packet boundary, so an ingress packet is never split
   around a replay.
#. The slot keeps a replaying bit from the replay's first read until its
   first beat is decided, and a copy of that version completes as
   duplicate.
#. A replay read that waits for a hold buffer write leaves S0 empty for
   that cycle.
#. A slot closes when a commit's fold finishes and no place of the slot
   is busy. A held commit requests its fold when it is parked from its
   place.
#. A parked commit keeps its place busy until the fold lane has read its
   last beat, and its stripe folding until the fold's finish is applied.
#. The completion queue in the top is in order, so a commit record that
   waits for its last write holds the records behind it. A long stop of
   ``mem_w_ready`` therefore stops ingress through the completion
   credits. A one-fragment commit's sums all fit the sum ring, so its last
   pass and record can run ahead of its read data. Above a read latency
   of about 50 cycles its record then holds the queue long enough to slow
   ingress in the same way.
