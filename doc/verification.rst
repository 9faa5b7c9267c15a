Verification
============

The top level ``eca_top`` is verified by one self-checking testbench,
``eca_tb`` (``tb/eca_tb.sv``), at the ports alone. The design under test is
instantiated once as ``dut`` with its default parameters. The bench drives
the ingress port and the far sides of the completion and memory ports,
watches every handshake, and checks each one against its own scoreboard,
which implements the rules of the interface document. A packet-level model
in Python (``model/eca_model.py``) implements the same rules independently
and supplies the expected results of the ``model_cases`` run.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/eca_tb.sv``
     - top module, clock, DUT (``ECA_DUT``, default ``eca_top``), calls
       of the bench on each clock edge
   * - ``tb/eca_if.sv``
     - the port signals as one interface
   * - ``tb/eca_bench_pkg.sv``
     - class ``eca_bench``: port monitor, drivers, reset, and the runs
   * - ``tb/eca_scoreboard_pkg.sv``
     - class ``eca_scoreboard``: registers, window, slots, held versions,
       accumulated sums, owed records and folds
   * - ``tb/eca_memory_pkg.sv``
     - class ``eca_memory``: memory contents, in-order read queue, read
       latency, ready and valid gaps, reads outstanding
   * - ``tb/eca_tb_pkg.sv``
     - GF(2^8) arithmetic, packet builders, initial memory contents
   * - ``tests/gen_cases.py``
     - writes the case files in ``tests/cases/`` from the Python model
   * - ``scripts/run_cols2.sh``
     - trial build at ``NUM_COLUMNS`` = 2

Inputs change on the falling edge of ``clk`` and outputs are sampled on the
rising edge, so the bench is free of races with gated clocks and with
zero-delay netlists. The bench reads the clock period from
``+period_ns``. Memory that was never written returns a hash of its
address (``initial_beat``), which the Python model computes in the same way.

Scoreboard
----------

The scoreboard decides every packet when its last beat is accepted, in
stream order, and takes held versions at once when the version before them
is applied. Each decision adds the records and folds the engine then owes.
A commit at distance 0 of a stripe that is not folding is parked: its sums
with those of every earlier version go to its fold, the stripe's sums
restart from zero, and the stripe keeps the commit's version until the fold
finishes. A commit parked from ingress is known from its first beat, since
the engine requests its fold then. A held commit that becomes next is
parked from its place.

The finish is not visible at the ports. The scoreboard takes it as certain
once the fold's last write shows on ``mem_w`` before the first beat of the
packet being decided, and as impossible while the fold has had fewer than
``8L - 8`` read handshakes when the packet's last beat is accepted. At one
fragment that bound is the parking itself. In between, a packet of the
stripe is decided both ways:

.. list-table::
   :header-rows: 1

   * - before the finish
     - after it
     - taken as
   * - duplicate (a copy of the commit, or of a held version)
     - stale
     - either record, stale only once the fold has passed its lower bound
       when the record shows
   * - held
     - held or applied
     - held, applied by the finish
   * - beyond window (commit's version plus depth plus one)
     - held
     - open: a beyond window record settles it. Before the next packet the
       bench waits until nothing else is owed, and 64 quiet cycles then
       mean held. If the finish reaches the version first, its record says
       applied or beyond window
   * - ``WINDOW_ENTRY`` read: the entry or the commit's version
     - the entry or the next version
     - the second value only once the fold has passed its lower bound
       when the record shows

A new stripe that needs a slot while 16 are open is table full only if no
open slot is only folding (parked, nothing held). Otherwise it is applied,
and the scoreboard closes the slot whose fold was parked first, since the
fold lane finishes folds in order. Where both branches give the same
status, they give the same data too, so the write check is unchanged: the
sums of a fold are those of the versions applied before its commit, and
never include a version decided after it.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - record
     - must equal an owed record, and each owed record comes once. Records
       of different packets may come in any order, but applied plain
       updates of one stripe come in version order, and an update record
       comes on its side of each commit of its stripe (Record order around
       a commit, below)
   * - commit record
     - first shown after the last write of its fold has been accepted
   * - read address
     - the next beat of a fold in the order beat, then fragment. A fold
       reads its beats back to back, and folds of commits parked from
       ingress with no fold or replay of their stripe owed start in
       decision order
   * - DR3
     - no beat is read while an earlier fold still owes a write to it
   * - reads outstanding
     - at most 48 after every ``mem_ar`` transfer, counting the reads of
       that cycle's ``mem_r`` transfer as returned
   * - write
     - the next beat of its fold, after its read data. The read data must
       still be the memory's content, and the write must equal it XOR the
       accumulated sum, so the memory after each fold holds the model's
       contents
   * - stream protocol
     - valid and data of ``cpl``, ``mem_ar`` and ``mem_w`` held until the
       transfer, control outputs never unknown after reset
   * - idle outputs
     - in every cycle, ``cpl_valid`` high only while a record is owed,
       ``mem_ar_valid`` only while a fold read is owed and ``mem_w_valid``
       only while a fold write is owed, whether or not the far side is ready
   * - reset
     - ``in_ready``, ``cpl_valid``, ``mem_ar_valid``, ``mem_w_valid`` and
       ``mem_r_ready`` low from the second rising edge after ``rst_n``
       falls for as long as it stays low, ``in_ready``
       low in each of the 256 cycles after its release, ``mem_r_ready``
       high from the 16th to the 240th of them, and only records and writes
       of packets sent after it
   * - malformed packet
     - its record, then no beat taken until reset; the folds decided
       before it still read, write and return their records as checked
       above
   * - MBIST
     - no beat taken from the second cycle after the start packet until
       its record
   * - end of run
     - nothing owed, a ``STATUS`` read without the lockstep error, and
       nothing more seen for 64 cycles

The bench still waits until the engine owes nothing before a packet whose
outcome it cannot follow: an update of a stripe whose replay may still be
running (a copy of the version being replayed is a duplicate), a packet of
a folding stripe while all 16 slots are open, a commit one past the depth
whose held versions could run into it at the finish, a configuration write
while a fold may be finishing, and a ``WINDOW_ENTRY`` read during a replay.
For a ``WINDOW_ENTRY`` read of an open stripe the bench accepts the window
entry as well as the slot's expected version.

Runs
----

Each run is one entry of the design's plusargs and ends with ``BENCH PASS``
or with ``BENCH ERROR`` and the first failing check, then ``BENCH FAIL``. A
watchdog ends a run after 200,000 cycles, and every wait for the engine has
its own limit.

.. list-table::
   :header-rows: 1

   * - plusargs
     - content
   * - ``+test=workload +seed=1``
     - against a memory that is always ready with a read latency of 32
       cycles: two rounds of 128 plain updates to 16 stripes back to back,
       each followed by 16 commits, then 16 commits of fresh stripes back to
       back at one and at four local fragments, 64 updates of which every
       eighth is a commit at four fragments (R3-4), two rounds of 12 queued
       commits with 24 plain updates behind them after which every slot
       must be closed and ``STATUS`` idle (R3-2), runs of one and two
       commits with plain updates of other stripes right behind them, the
       four-fragment commits at read latencies of 64 and 128, and last 24
       commits of fresh stripes back to back at each ``L`` from 4 to 1,
       each stream held to one write per cycle from its first write to its
       last. Prints the workload figures
   * - ``+test=ordering +seed=1``, ``+seed=2``
     - the counterexamples of the ordering models, versions in random order
       at depths 1, 2 and 3, repeated held versions, replay chains with
       commits against ingress, slot versions (below), with seed 1 the window
       races (below), then random traffic, and with seed 1 the own slot
       wait's stale copy at one fragment (below)
   * - ``+test=rejections +seed=1``
     - stale (both sides of the half range), beyond window at every depth,
       outside window for each tag bit, table full with 16 open stripes,
       busy and bad register of every kind, followed by register reads
   * - ``+test=config +seed=1``
     - every register written and read back, every source row in every
       lane and fragment, a fragment base that wraps, each configuration
       write against an open stripe, a held version and a held-back fold
   * - ``+test=backpressure +seed=1``, ``+seed=2``
     - ``cpl_ready`` held low for 250 cycles against 24 packets that all
       return records, six of them commits, then random traffic with configuration changes, with
       random ``cpl_ready``, ``mem_ar_ready`` and ``mem_w_ready`` gaps, read
       data gaps, ``mem_w_ready`` stalls of 20 to 40 cycles, and a read
       latency of 1 to 40 cycles (seed 1) or 24 to 128 cycles (seed 2)
   * - ``+test=mbist +seed=1``
     - one accumulator macro followed by updates of stripes at version 9,
       the window macros of slices 0 and 2 alone followed by version 0 with
       folds in every lane and restores through ``WINDOW_ENTRY``, then all
       44 macros. ``MBIST_RESULT`` of every macro is read after each run, so
       a macro that was not selected must still show 0
   * - ``+test=resets +seed=1``
     - resets of 16 cycles during traffic (also with records queued and
       one of 40 cycles), in every second cycle of a one-fragment fold, in
       every twelfth cycle of two four-fragment folds at read latency 60
       with 48 reads outstanding, with reads returned after the reset in
       every second case, with fold writes held back, and during MBIST, with
       a packet offered throughout the reset, then ``rst_n`` falling 10,
       100, 300, 450, 600, 900 and 990 ps ahead of a rising edge while a
       ``mem_w`` transfer is offered and taken. The five handshake outputs
       must change only at rising edges, and be low from the second rising
       edge after the fall
   * - ``+test=design_review +seed=1``
     - the design review cases DR1 to DR11, R2-1 to R2-4 and R3-1 to R3-5
       (below), except DR10 and R2-4, which the ``mbist`` run holds, then
       the record order around a commit (below)
   * - ``+test=malformed +seed=1``
     - early ``in_last`` on beats 1, 4 and 7, a missing ``in_last``, two
       bad opcodes and a configuration packet of two beats, each followed by
       a reset and normal service, then 13 cases of a packet cut short
       behind a commit (below)
   * - ``+test=model_cases +seed=1``
     - the three case files, with moderate backpressure, compared with the
       Python model's records and writes

Slot versions and window races
------------------------------

The slot versions case opens one stripe in each of the 16 slots, in slot
order, from window entries that differ per slot. The second ordering seed
uses the bitwise complement of the first seed's entries, so that every bit
of every slot's expected version is seen both set and clear, and the last
slot starts at ``0xFFFB`` or ``0xFFFE`` to cross the 16-bit wrap. Each slot
then holds ``E+1``, applies ``E`` so that ``E+1`` is replayed, applies
``E+2`` and ``E+3``, holds ``E+5`` in the place that the replay has just
freed, and applies ``E+4``, which must replay ``E+5``. A commit closes every
stripe and the window entries are read back.

The window races check that a first beat never takes a window entry that
was read before a close wrote the port. With one local fragment and a
memory of latency 4, a commit is followed after an idle gap of 1 to 16
cycles by a commit of another stripe or of the same one. The close comes
about 15 cycles after the commit's first beat leaves D1, so the second
packet's first beat meets it in D1, in S0 and in the cycles around. One of
the eight stripes sits at entry ``0xFF``, and at a gap of 7 its close meets
the first beat of another stripe moving from D1 to D2, which must not take
the written entry. At the same gap a stripe's next version meets its own
close there and must take it. Configuration packets cannot fill the gap,
because nothing follows one until its record. The window entries are
random, so a stale or foreign entry gives a wrong decision.

Design review cases
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - test
   * - DR1
     - all coefficient rows different, every source index folded in every
       lane and fragment (``design_review``, ``config``)
   * - DR2, R2-3
     - a commit followed at once by the next version, from ingress, after
       another stripe, and from a held replay, at 1 to 4 fragments and read
       latency 32, so that the next version meets the parked commit
   * - DR3
     - two commits of one stripe against 20 to 40 cycle write stalls, at
       read latency 32 (``design_review``) and at random latencies
       (``backpressure``)
   * - DR4, DR5
     - isolated updates and commits at 1 to 4 fragments and read latency
       32, limit 14 cycles each (``design_review``), and the workload
       figures
   * - DR6
     - ``E+3``, ``E+2``, ``E+1`` held, ``E+4`` beyond window, then ``E``
       and ``E+4`` during the replay of ``E+1``
   * - DR7
     - ``scripts/run_cols2.sh``
   * - DR8
     - a short and a long update (``design_review``, ``malformed``)
   * - DR9
     - resets at three points of two folds with 48 reads outstanding
       (``design_review``), and the sweeps of the ``resets`` run
   * - DR10, R2-4
     - the window macros of slices 0 and 2 with restores through
       ``WINDOW_ENTRY``, and an accumulator macro (``mbist``)
   * - DR11
     - every configuration write against an open stripe and a held
       version, and two against a fold (``design_review``), all seven
       against a fold (``config``)
   * - R2-1
     - a repeated held version completes as duplicate while other stripes
       complete, at each depth
   * - R3-1
     - a commit ``E``, then at once a copy of it and ``E+1`` to ``E+d`` in
       rising or falling order, the last a commit, and ``E+d+1``, at one
       and four fragments, read latency 32 and every depth ``d``. Depth 3
       again with nine other stripes open, so that it runs in high slots
   * - R3-2
     - ``workload``: queued commits with plain updates behind them, every
       slot closes
   * - R3-3
     - six stripes open, then twenty back-to-back commits of different
       stripes at four fragments: none is table full, and some must wait
       for a slot that is only folding
   * - R3-4
     - ``workload``: plain updates behind commits at four fragments
       (figure ``behind_commits_beats_per_cycle``)
   * - R3-5
     - a held commit ``E+1``, then ``E``, which parks it from its place, then
       ``E+5``, which maps to that place, at one and four fragments
   * - meeting fold passes
     - a replay and three configuration reads that reach the pipeline
       while another stripe's 32 fold passes take the accumulators, with
       two to five plain updates in between to move the meeting point
   * - records behind a commit
     - a commit and three plain updates of other stripes right behind it,
       whose records must all come before the commit's, at two and four
       fragments up to ``NUM_COLUMNS``. At one fragment the commit's last
       pass needs no read data, and its record may hold the in-order
       completion queue first
   * - slot of a folding commit
     - 16 open stripes, all but one holding a version, a commit of that
       one, and at once an update of a new stripe, which must wait for the
       fold and be applied, then another, which is table full
   * - gapped commits
     - commits at one fragment whose beats come with gaps, so that the
       fold lane reaches a beat before D2 has written it
   * - R4-1, R4-5
     - ``fold_behind_own_passes``: at one fragment, a backlog of fold
       passes and plain updates, then a plain update of a stripe directly
       followed by a commit of it, over read latencies 4 and 16 (12 cases
       in each bench); a fold that overtook the queued passes writes wrong
       data
   * - R5-1
     - ``copy_behind_queued_passes``: at one fragment and a read latency of
       32, two commits ahead keep the fold lane in A0, then a commit of a
       stripe, one to three plain updates of other stripes and a copy of
       the commit after 0 to 6 idle cycles (12 cases in each bench); the
       copy's record, queued behind the plain updates' passes, must come
       before the commit's if it is a duplicate and after it if stale
   * - R4-4, R4-8
     - the slice bench checks ``bist_done`` and ``bist_failed`` against a
       model of the collars after every MBIST run, each run with its own
       selection; the top's ``mbist`` run reads all 44 results
   * - R4-7
     - ``late_fold_finish``: a commit, configuration reads while its fold
       writes, then a copy of it, a ``WINDOW_ENTRY`` read and the next
       version 0 to 8 cycles after its last write
   * - folds without completion credits
     - ``cpl_ready`` low and nine records buffered, then a commit at one
       and two fragments: every write but those of its last beat must
       appear within 120 cycles, since only the last pass needs a credit
   * - own slot wait behind a finish
     - ``own_slot_behind_finish``: the last pipeline counterexample of the
       ordering models with the completion credits spent, at one and four
       fragments (Own slot wait behind a finish, below)

Ordering model cases
--------------------

Each fault run of the ordering models has a case in the bench. The runs
are named by model and by the value of the model's ``FAULT`` constant.

.. list-table::
   :header-rows: 1

   * - fault
     - case
   * - message 1, repeated held version
     - ``ordering``: the model's trace after a reset, and R2-1
   * - message 3, fold read before the earlier fold's write
     - ``ordering``: back-to-back commits of one stripe with ``mem_w_ready``
       low, and DR3
   * - message 4, MBIST over one window macro
     - ``mbist``: DR10
   * - message 5 and pipeline 12, copy of a folding commit accepted
     - R3-1, the copy sent right after the commit
   * - message 6 and pipeline 8, a new stripe waits with no slot only folding
     - ``rejections``: table full with 16 open stripes, and R3-3
   * - message 7 and pipeline 16, fold passes ahead of the version before
       the commit
     - R3-5, and the ``ordering`` traces with a held commit
   * - pipeline 2 and 5, version held right behind a replay
     - ``ordering``: the model's trace, sent with no ingress gap
   * - pipeline 3, slot close during a first-beat decision
     - ``ordering`` seed 1: the window races
   * - pipeline 4, replay read against a hold write
     - ``ordering``: the model's trace
   * - pipeline 6 and 9, fold finish beside a decision
     - ``ordering`` seed 1: the window races, whose second packet meets the
       first commit's finish at one fragment
   * - pipeline 7, a stripe's second fold reads before the first is written
     - DR3 and the ``ordering`` trace above
   * - pipeline 10, fold read of an unwritten hold beat
     - gapped commits, and ``backpressure`` with ingress gaps
   * - pipeline 11, replay read of an unwritten hold beat
     - ``ordering``: the pipeline fault 5 trace
   * - pipeline 13, fold finish at the first pass
     - R3-1 at four fragments, whose ``E+d+1`` is decided before the
       finish's lower bound and must be beyond window
   * - pipeline 14, a slot's second fold request in the top
     - R3-3
   * - pipeline 15, expected version advanced at parking
     - R3-1
   * - pipeline 19, own slot wait without an operation in D2 that waits
       for its credit
     - ``ordering`` seed 1: the stale copy at one fragment (Own slot wait
       behind a finish, below)
   * - pipeline, own slot wait while a finish waits (age run)
     - ``design_review``: own slot wait behind a finish

Own slot wait behind a finish
-----------------------------

The case is sent as the model gives it, with ``E`` = 6: commit 7 of
stripe B (held), update 6 of B, commit 7 of stripe A (held) and update 6
of A, then an update of a third stripe, with ``cpl_ready`` low and a read
latency of 32. Configuration reads ahead of them spend all but one of the
completion credits (nine at the top, where the output register holds a
record besides the queue's eight, and eight at the slice), so update 6 of
B takes the last one and the last beat of A's update 6 waits in D2. Once
B's fold has written seven beats, its last pass waits for nothing but a
credit, and the bench lets one record through. The fold lane sees the
credit a cycle before D2 and takes it. B's finish is then taken at once,
since D2 only waits for a credit, and the third stripe's first beat waits
in D1 behind D2. The bench holds this for 32 cycles and then raises
``cpl_ready``. It runs at one and at four
fragments.

The engine can't reach the rest of the model's case. A held commit is
parked only when the last beat of the version before it leaves D2
(Sharing A0 in the specification), so A's fold does not exist while that
beat waits, and the fold lane takes no pass while a finish waits. A third
round, at four fragments, sends one read fewer and a stale copy of A's
version 6 behind A's update. Update 6 of A then takes the last credit and
parks A's commit, and the copy's last beat waits in D2 for a credit while
the first pass of A's fold is ready behind it. This
is the own slot wait of the case, with a rejected packet's record in
place of the last beat.

At the ports the bench checks the records of each stripe in order (B's
update before B's commit, A's update and the copy before A's commit) and
the writes of both folds. A fold lane that goes ahead of the copy still
keeps its last pass, and so A's record, behind the copy's record, which
D2 owes, so no port shows it. The wrapper benches check the wait itself (Release
2.0 bench, below).

The ``ordering`` run with seed 1 sends the round with the stale copy at
one fragment, which is pipeline fault 19 at full size. B's last pass needs
no read data there and takes the last credit ahead of A's update, so B's
finish is taken early and no finish waits when the copy reaches D2. On the
RTL frozen at commit 2f81f07 it failed at both levels. The fold lane passed
the copy's record, which waited in D2 for a credit, and A's last pass took
the first credit that returned, so A's commit record left ahead of the
copy's. The own slot wait in ``eca_order`` left D2's operation out
whenever the apply queue was empty and the fold lane took no pass in that
cycle, against Sharing A0 in the specification. The RTL now counts D2's
operation of the stripe in every cycle, and the run passes at both levels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
   * - ``accum_beats_per_cycle``
     - the lowest of two kinds of window. In a round of back-to-back plain
       updates (1,024 beats), the beats accepted over the cycles from its
       first to its last beat. Behind a run of commits, the beats accepted
       from the first beat of the run up to and including the cycle of the
       first ``mem_r`` transfer of its folds, with plain updates of other
       stripes sent right behind the commits. That window holds the whole
       latency of the first read, and runs of one commit (four fragments)
       and two commits (one and four fragments) are measured
     - 1.0
   * - ``writeback_beats_per_cycle``
     - ``mem_w`` transfers over the cycles from the first to the last
       transfer of a stream of 16 back-to-back commits of different
       stripes, at one and at four fragments, the lower stream
     - 1.0
   * - ``behind_commits_beats_per_cycle``
     - beats accepted from the first to the last beat of 64 updates of
       which every eighth is a commit of a fresh stripe at four fragments,
       a window that holds the fold passes of all but the last commits
     - none
   * - ``completion_latency_max``
     - cycles from a plain update's last beat to the first cycle
       ``cpl_valid`` shows its record, the highest over the plain rounds
     - 14
   * - ``commit_latency_engine_max``
     - the same for a commit, counted from its last beat or from the last
       ``mem_r`` transfer of its fold, whichever is later, less ``L - 1``
       and less the cycles in which a write of the fold waits for
       ``mem_w_ready`` after that point, the highest over the commits after
       the plain rounds and in the two commit streams
     - 14
   * - ``writeback_beats_per_cycle_lat64``, ``_lat128``
     - the four-fragment commit stream at read latency 64 and 128
     - none
   * - ``mbist_cycles``
     - cycles from the start packet to its record
     - 4,000

The window behind commits in ``accum_beats_per_cycle`` ends at the first
read data, because from then on the fold passes take the accumulators ahead
of plain beats. A commit's beats take no accumulator pass when they are
parked, and its passes come later, paced by the sum ring at one beat for
every ``L`` writes. The stream of ``behind_commits_beats_per_cycle`` shows
what that costs plain updates. Plain updates that meet fold passes are left
out of the latency figure for the same reason.

Model cases
-----------

``tests/gen_cases.py`` drives the Python model with random traffic and
writes the stimulus, sync points and the model's records and writes. The
model applies a commit at once, which is the engine's outcome once the fold
has finished, so a sync point comes before every packet of a stripe that
has folded since the last one. The
first line of each file gives the command that wrote it. Lines are ``P``
(header), ``D`` (``in_last`` and data of one beat), ``S`` (wait until the
engine owes nothing), ``R`` (record) and ``W`` (address and data), with
numbers in hexadecimal. A sync point is placed before every packet whose
outcome could depend on the engine's timing, and the bench waits in the
same way wherever its scoreboard finds such a packet. It compares records
as a set and writes in the model's order for each address.

.. code-block:: sh

   python3 tests/gen_cases.py --seed 11 --frags 4 --depth 3 --packets 50 --out tests/cases/mixed_l4_d3.txt
   python3 tests/gen_cases.py --seed 12 --frags 2 --depth 1 --packets 50 --out tests/cases/mixed_l2_d1.txt
   python3 tests/gen_cases.py --seed 13 --frags 1 --depth 2 --packets 50 --out tests/cases/mixed_l1_d2.txt

Rules taken where the documents are open
-----------------------------------------

* The bench also accepts a malformed configuration packet's record in the
  configuration layout.
* The bench sets no bits above a register's field.
* After a malformed packet only the folds decided before it are checked
  until reset (their reads, writes and records). Beats of the malformed
  packet may already have been applied, and a commit cut short may fold
  the beats that it brought, so its reads and writes are not checked.
* ``in_ready`` is a registered output, so one beat in the cycle after an
  ``MBIST_START`` packet may be taken. It waits for the record.
* A record whose status is the same on both sides of a commit of its
  stripe is not placed against that commit. A copy of a held version that
  the commit's finish replays is a duplicate on both sides.
* The fold's finish bound is taken against the bench's own decision time,
  the last beat's handshake. The engine decides a packet at its first beat,
  which for an 8-beat update is earlier unless the pipeline stalls.
* A rejected commit's record is not marked ``cpl_commit`` at the slice.

Trial build with two columns
----------------------------

``scripts/run_cols2.sh`` builds the bench against a copy of the package
with ``NUM_COLUMNS`` set to 2, and runs the ordering, workload, design
review and cut-behind-commit runs. With ``NUM_COLUMNS`` below ``L`` a plain update
misses the latency limit (specification, Levels and units) and the
workload runs at half rate, so the workload's rates are reported only, and
the design review run judges the latency limit and the records behind a
commit up to two fragments. Every other check holds, the write-back
streams at one write per cycle and the record order around a commit
among them.

Packet cut short behind a commit
--------------------------------

A commit accepted whole is followed at once by a packet that ``in_last``
cuts short, as the interface's malformed packets allow. The second packet
is a copy of the commit (duplicate), a version beyond the window, a stale
version, an update outside the window whose tag bits 7:0 are the commit's
(the packets rejected at their first beat), or the commit's next version as
an update or a commit (held). ``in_last`` comes on one of beats 2 to 7, or
is missing on the eighth. The bench waits for every record owed, the
commit's and the malformed one, for at most 1,000 cycles, and counts the
commit's writes, which must be 8 x ``L``. Nothing more may come until the
reset that follows.

* The malformed run ends with 13 cases: the case as first reported
  (``L`` = 1, depth 1, read latency 32, ``WINDOW_BASE`` 0xE765DE9C, tag bits
  7:0 0x18, an outside-window update cut on its third beat), then each of
  the six kinds at ``L`` = 1 and 4, with the cut beat and the read latency
  (1, 32 or 64) varied.
* ``+test=cut_behind_commit`` runs 37 cases: each kind at ``L`` = 1 and 4 at
  three cut beats, and read latencies 1, 32 and 64. It is not in the
  sign-off's list of runs; the two-column trial runs it.
* Not covered: the slice bench sends no cut beat (at the slice a packet
  ends with ``in_last``, and only the top bench makes the top send a cut
  beat), and the pipeline model has no packet cut short.

Slice bench
-----------

Each level is signed off by its own bench. ``eca_tb`` signs off
``eca_top``, and ``eca_slice_tb`` (``tb/eca_slice_tb.sv``) signs off
``eca_slice``. The slice bench instantiates the slice once as ``dut``, with
its default parameters, and drives its pins as the top does, so no RTL of
the top takes part.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/eca_slice_tb.sv``
     - top module, clock, DUT, calls of the bench on each clock edge
   * - ``tb/eca_slice_if.sv``
     - the slice's port signals as one interface
   * - ``tb/eca_slice_bench_pkg.sv``
     - class ``eca_slice_bench``: port monitor, the top's side of the
       slice, drivers, reset and the memory test model
   * - ``tb/eca_slice_bist.svh``
     - memory test stimulus at the ``bist_`` pins
   * - ``tb/eca_slice_runs.svh``
     - the runs

The bench stands in for the top. It sends beats against the slice's input
credits and keeps a completion queue of eight records, which returns a
completion credit for each record it passes on and holds a record marked
``cpl_commit`` until the last write of its fold has been accepted. It
queues fold requests and issues their reads in request order, one per
cycle, with at most 48 outstanding, and a fold waits, with every fold
behind it, while an earlier fold of its stripe has a write not accepted.
Read data goes to the slice against its read credits. Every write goes into
a queue of ten entries, which accepts it no earlier than three cycles after
the slice sent it, as the top's spine, write queue and output register
would, and returns a write credit for it. A run can delay or stop each of
these. The read latency is counted from the read's issue in the bench to
its beat at ``mem_r_valid``, and a credit that arrives in one cycle is used
in the next.

The checks are those of the top bench's scoreboard, fed at the slice's
ports. A beat is taken when ``in_valid`` is high, a four-beat
``COEF_TABLE`` packet as the host's one beat, a read when its beat is at
``mem_r_valid``, a write once the bench's queue has accepted it, and a
record when the completion queue passes it on. Deltas and read data carry
the slice's lane in bits 127:0 of the host beat and zero above it, and a
write is compared as the slice's lane with the memory's content above it.
The bench adds the checks at the slice's pins below.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - credits
     - no ``in_credit`` in the 256 cycles after reset release, eight after
       them, and never more than the beats sent. A record only against a
       completion credit, a write only against a write credit, a read
       credit only for a beat sent. Every credit back when the run ends
   * - fold request
     - ``mem_fold_frags`` equal to ``LOCAL_FRAGMENTS``
   * - write
     - the next beat of the oldest fold still writing, fragment by fragment
       within a beat, after its read data, then the scoreboard's data
       check
   * - record flags
     - ``cpl_commit`` only on the record of a parked commit, and
       ``cpl_config`` on every configuration record and on no other
   * - reset
     - ``in_credit``, ``cpl_valid``, ``mem_fold_valid``, ``mem_w_valid``
       and ``mem_r_credit`` low from the fourth edge with ``rst_n`` low
   * - ``cfg_idle``
     - high at quiet points with no stripe open and every write credit
       back, low with a stripe open
   * - ``cfg_lockstep``
     - bits 15 and 14 set in as many cycles as records and fold requests
       appear. In the ``lockstep`` run bits 15:12 and 3:0 the same in both
       passes in every cycle, and bits 11:4 in the cycles where any of
       those is set
   * - ``bist_fail``
     - each bit predicted six cycles after its operation from a model of
       each macro (every word all zeros, all ones or unknown), and zero in
       every other cycle, traffic and reset included

Where the documents leave the slice open, the bench takes these rules.

* Registers held in the top (``FRAG_BASE_LO``, ``FRAG_BASE_HI``,
  ``STATUS`` and ``MBIST_RESULT``) read as 0 at the slice. The slice decides
  a ``FRAG_BASE_LO`` write, and the bench keeps the value as the top does.
* At the slice a packet is malformed by its opcode alone. The slice takes
  ``in_last`` as the end of a slice packet, the top's ingress checks the
  lengths, and the top sends nothing more until a reset, so neither does
  the bench.
* Read data returned in the walk after a reset takes no read credit and
  gets none back.
* The slice is idle for a configuration write only once it holds every
  write credit again, so the bench waits for them before one.
* The slice parks a commit at its first beat and the scoreboard decides it
  at its last, so the bench issues no read of the fold before that.
* The scoreboard takes a fold's finish as certain once its last write
  has been accepted. In the slice the finish waits in its register while
  D2 takes a decision in every cycle, as a run of one-beat packets makes
  it, or waits for a completion credit (Folds in the specification). With
  seed 4 of the ``ordering`` run, a ``WINDOW_ENTRY`` read in a run of such
  reads was decided against the still open slot after the fold's last
  write had left the slice and been accepted, against the interface
  document as it then stood, which now allows it (Ordering). The slice
  bench therefore tells the scoreboard of a fold's last write only after
  four cycles in which no first beat has entered the slice, and until then
  a packet of the stripe may take either outcome. The top bench keeps the
  stricter rule; none of its runs has met the case.
* An MBIST run of the top is made by the bench from an idle slice: the
  ``MBIST_START`` packet, March C- at the ``bist_`` pins over the selected
  macros and zero written to them. A run over the window macro sets every
  window entry to 0.

.. list-table:: Runs of the slice bench
   :header-rows: 1

   * - plusargs
     - content
   * - ``+test=workload +seed=1``
     - the top's workload as each slice gets it: the same mix of plain
       updates and commits at one beat per cycle, four local fragments
       except where the top's uses one, read latency 32, a write queue that
       accepts a write in every cycle and returns its credit two cycles
       later, and idle inputs held. Prints the figures below. Its
       activity at gate level gives the slice's power, which the top counts
       for every slice
   * - ``+test=ordering +seed=1``, ``+seed=2``
     - the top's ordering run. With seed 1 the window races run at read
       latency 4 with gaps of 1 to 20 cycles and at latency 1 with gaps of
       1 to 12
   * - ``+test=rejections +seed=1``
     - the top's rejections run, and every index from 0x0030 to 0x003F is
       bad register
   * - ``+test=config +seed=1``
     - the top's config run, with every bit of ``WINDOW_BASE`` and of a
       ``WINDOW_ENTRY`` written alone, and the coefficient table in its
       four-beat form twice
   * - ``+test=backpressure +seed=1``
     - 16 commits at four fragments with read data as fast as the read
       credits allow (latency 1), then the top's backpressure run at read
       latencies of 1 to 12 cycles, with gaps in read data, write
       acceptance and records, write stalls of 20 to 40 cycles, and late
       credits
   * - ``+test=backpressure +seed=2``
     - the same at read latencies of 24 to 128 cycles, and input credits
       used three cycles after they arrive
   * - ``+test=mbist +seed=1``
     - MBIST runs from an idle slice over one accumulator (versions kept),
       over the window and both hold buffer banks (versions back to 0 and
       restored through ``WINDOW_ENTRY``) and over all eleven macros, with
       every accumulator word read as zero after traffic. Then the pins
       alone: March C- twice, a wrong read of each macro alone, and 1,500
       random operations with gaps, random selects and aliases above 128.
       Busy and bad register starts, and random values on idle ``bist_``
       pins throughout
   * - ``+test=resets +seed=1``
     - the top's resets run, then the credits of a reset each spent at
       once (eight records and ten writes with none returned, and the
       first beat in the cycle after the first input credit), and three
       resets with failing reads in the compare pipe
   * - ``+test=design_review +seed=1``
     - the top's design review cases except DR7, DR8 and DR10, and its
       further cases (meeting fold passes, records behind a commit, the
       slot of a folding commit, gapped commits, folds without completion
       credits, where eight records spend the credits, and the own slot
       wait behind a finish)
   * - ``+test=malformed +seed=1``
     - each of the twelve unknown opcodes, idle, with a stripe open or
       with a version held, each followed by a reset
   * - ``+test=lockstep +seed=1``
     - two passes of random traffic from a reset, with the same timing and
       other values of ``in_data``, ``mem_r_data`` and ``bist_select``, the
       inputs in which the slices differ

The figures come from the workload run and are taken at the slice's ports.
The figure ``completion_latency_max`` is the slice's goal figure
``bench_completion_latency_max``.

.. list-table:: Figures of the slice bench
   :header-rows: 1

   * - figure
     - definition
     - value
   * - ``accum_beats_per_cycle``
     - as for the top, with beats counted at ``in_valid``
     - 1.000
   * - ``writeback_beats_per_cycle``
     - as for the top, with writes counted at ``mem_w_valid``
     - 1.000
   * - ``completion_latency_max``
     - cycles from the edge that takes a plain update's last beat at
       ``in_valid`` to the first edge at which ``cpl_valid`` shows its
       record, the highest over the plain rounds
     - 7
   * - ``commit_latency_engine_max``
     - cycles from the later of a commit's last beat at ``in_valid`` and
       its fold's last read beat at ``mem_r_valid`` to the fold's last
       write at ``mem_w_valid``, less ``L - 1`` and less the cycles in which
       the write-out waited for a write credit after its last read
     - 3
   * - ``behind_commits_beats_per_cycle``
     - as for the top
     - 1.000 (0.924 before the apply queue)
   * - ``writeback_beats_per_cycle_lat64``, ``_lat128``
     - as for the top
     - 0.751, 0.387

The power check of release 2.0's first layout gave 114.46 mW on the run
test=workload,seed=1, mode func, corner TT (``build/so_slice_full``),
against 114.02 mW for release 1.2's slice (its power check into
``build/so_pow_2`` at commit f7eeb30). The
release 1.2 run (``make signoff SIGNOFF_RELEASE=1`` at commit c45034a)
gave the same figures, the same power, and every run passing on the
synthesized and the final netlist in gatesim.

Rejection counts
----------------

The rejection counts came with release 1.2 as a patch of the bench, and
are part of the top-level bench since release 2.0. Their checks live in
``tb/eca_counts.svh``, included in the bench package, with small hooks in
the existing files, and they keep the twelve runs.

The bench keeps the handshake cycle of every update record with status 1,
2, 3, 4 or 7. A count read must return at least the records handed over up
to the cycle of its beat and at most those handed over before its own
record, and the records that the value covers are then taken off. At the
end of every run all five counts are read, and the values read plus the
records lost to saturation must equal the records handed over since reset.
The scoreboard expects a count read as applied with value bits 31:16 at 0.

.. list-table::
   :header-rows: 1

   * - run
     - count checks
   * - workload
     - reads after the queued commit's ``STATUS`` read and at the end (all
       zero, since the run rejects nothing); the figures are unchanged
   * - ordering, both seeds
     - reads after each depth's shuffled blocks, with records still in
       flight, and at the end
   * - rejections
     - 0x0030, 0x0035 and 0x0036 read and written as bad register; 60
       rejected updates with 16 slots open, reads among them and
       ``cpl_ready`` at 60%; the meeting sweep; writes to every count as
       bad register that leave it, open and idle; busy, bad register and
       read records not counted; a reset with every count non-zero, after
       which all read 0; 65,551 outside-window records, then reads of
       0xFFFF, 0 and 3
   * - mbist
     - one record of each rejecting status but table full ahead of every
       MBIST start, and reads after every run
   * - config, resets, design_review
     - reads wherever the registers are checked
   * - every run
     - the final reads and the sum above

In the meeting sweep six rejected records of one status wait behind
``cpl_ready`` held low, a count read is sent, and ``cpl_ready`` rises
``k`` cycles after its beat, for ``k`` from 0 to 11. The records then leave
one a cycle, so the six cycles of their handshakes slide over every cycle
between the read's beat and its record. The bench bounds the cycle in
which the value was taken from what it sees at the ports: after the last
record included, and no later than the first record left out. Where both
bounds fall in one cycle, a counted handshake met the read there, and
every status must show such a meeting or the run fails. The value is taken 10 cycles after the beat, and ``k`` of 4 to
8 meet for all five statuses.

Five faults put by hand into a scratch copy of the RTL of release 1.2
each failed the rejections run: a read's clear winning over a record of the same
cycle, such a record counted twice, a count that wraps, bad register
records counted as duplicates, and a count that reset does not clear.

The saturation costs run time: at eight beats a record it needs 524,280
cycles at least, and the simulator does about 8,000 cycles a second on
this design, so the rejections run takes about 65 s and all runs together
about 80 s against 14 s without it (the sign-off command notes runs over
40 s). Two rules of the interface can't be seen at the ports: that the
malformed record is not counted (the engine accepts nothing after it until
reset, which clears the counts) and that the initialisation walk leaves
the counts (it follows only a reset). They stand as assertions in
``eca_completion`` (Release 2.0 bench, above). Records
past 0xFFFF are taken as lost, which "stays at 0xFFFF" implies, and a
count read's record is paired with the oldest pending read of its index,
which relies on the completion queue's order.

Release 2.0 bench
-----------------

The workload run reports plain updates with commits mixed in at every
``L`` and spacing that the specification names (Throughput), each over 64
updates at a read latency of 32, measured as ``behind_commits``.

.. list-table::
   :header-rows: 1

   * - figure
     - mix
   * - ``behind_commits_beats_per_cycle``
     - a commit at ``L`` = 4 in every eighth update (the goal)
   * - ``behind_commits_l1_beats_per_cycle`` to ``_l3_``
     - a commit at ``L`` = 1, 2 and 3 in every eighth update
   * - ``behind_commits_every4_beats_per_cycle``, ``_every16_``
     - a commit at ``L`` = 4 in every fourth and every sixteenth update
   * - ``behind_commits_every2_beats_per_cycle``, ``_every1_``
     - a commit at ``L`` = 4 in every second update and in every update,
       reported only

A stream fails the run if the bench did not see all its beats. Commits in
every second update kept 0.823 beats per cycle and commits in every update
0.330: each four-fragment fold needs 32 write cycles for its 8 ingress
beats, so the folds fill the slots and ingress then follows the write
channel.

The ``design_review`` run of both benches streams 24 plain updates without
a gap behind one commit and behind four, at ``L`` = 1 and 4, and 24
configuration reads behind one commit.

Where the interface leaves a packet's outcome open around a fold's late
finish, the top's scoreboard takes either. The window opens when the
fold's last write shows on ``mem_w`` and closes for first beats taken 7
cycles later, since the finish waits at most 11 cycles after the last
pass, which comes before that write, and a first beat reaches D2 4 cycles
after its handshake. Each cycle in which ``cpl_ready`` holds a record or
``mem_w_ready`` holds a write, from 11 cycles before that write on, moves
the end by one, and a record of a version that the finish applied closes
it early. A step that means a packet to be applied waits until its outcome
no longer depends on a finish. The 12 top runs met the open window with
101 packets.

Three rules can't be seen at the ports and stand as assertions in the
RTL, which every bench run evaluates: a ready fold pass enters A0 within
19 cycles while completion credits are free (``eca_fold_lane``), and the
initialisation walk and the malformed record leave the rejection counts
(``eca_completion``). Each has a planted fault that the bench must fail
on (``fold_wait_bound_2``, ``malformed_counted``, ``walk_counted``).
``scripts/run_probes.sh`` (``make ci``) also runs every run of both
benches inside wrapper benches that watch the fold lanes of the slices
and print the longest wait as ``FIGURE fold_pass_wait_max``, counting the
cycles in which a last pass waits for a record that D2 owes as well: 8
cycles in the top's ``design_review`` run and 7 in the slice's
``ordering``, ``rejections`` and ``mbist`` runs (at commit 17fb55b). Built with a limit
of 5 in place of 19, the slice's wrapper failed that run at a wait of 6
cycles. The sign-off command's bench may not look inside the design, so
these wrappers stand outside it.

The wrappers also watch the own slot wait, in slice 0 at the top. They
count the cycles in which a ready fold pass waits while an operation of
its own stripe waits in D2 for a completion credit and ``cpl_ready`` is
low, which at the slice means that its bench holds the records. They print
the longest such wait as ``FIGURE own_stripe_wait_max`` and fail the
``design_review`` run if the case never came. They fail any run in which a
fold pass enters A0 ahead of such an operation, and any in which a fold
finish waits while D2 waits for a credit, since D2 then takes no decision.
The case came for 42 cycles at the top and 40 at the slice, all in the
round with the stale copy. The planted fault ``own_slot_d2``
(``tests/faults/own_slot_d2.sh``) cuts D2's operation from the own slot
wait and lets the last fold pass ignore a record that D2 owes, and both
sign-off benches fail the ``ordering`` run on it (records out of their
stripe's order). With the own slot wait cut alone, the last pass's wait for
the owed record keeps every record in order, and no run of the top bench
failed. ``finish_ignored`` (``tests/faults/finish_ignored.sh``) cuts the own
slot wait alone and lets the fold lane take A0 while a finish waits. Both
wrappers fail their ``design_review`` run on it when the first pass of A's
fold enters A0 ahead of the copy, which no port shows.

Record order around a commit
----------------------------

Of its own stripe, every packet decided before a commit's fold finishes
returns its record ahead of the commit's, and every packet decided after
returns it after (interface, Ordering). The engine decides a packet inside
D2, so the scoreboard places each update record by its status. A record
of a packet sent before the commit was parked is before it. A record of a
version that the finish applied, or of a packet that the scoreboard saw
decided after the finish, is after it. For a packet sent while the fold
runs, the status tells the side where the two sides differ: duplicate or
beyond window is before, stale, held or applied is after. A record on the
wrong side fails the run, or with ``+order_tally`` is counted and fails it
at its end.

The ``design_review`` run ends with a sweep. A commit at ``E`` of a closed
stripe is followed, after an idle gap, either by a copy at ``E`` and at
once by ``E+1`` as a commit, or by the version ``E+d+1``. The gap grows in
steps of 8 cycles until the packet is decided after the finish, and then
takes every value in the last two steps. The sweep runs at ``L`` = 1 with a
read latency of 32 (copy, beyond, and beyond with writes held back for 120
cycles), at ``L`` = 2 with 32 (copy), at ``L`` = 3 with a read latency of
one cycle (copy and beyond), and at ``L`` = 4 with 32 (copy, and beyond with
writes held back for 80 cycles) and with 12 (beyond). It fails if no
packet of a case was decided against the fold.

At ``NUM_COLUMNS`` 4 the sweep decides 114 packets against a fold, and
112 in the two-column trial. How the sweep, the order check, the write-back
streams and the reset points fail on the RTL of release 2.1 is in
``runs/release_2_2.rst``.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control
logic at each level, with its own seed, and each level's own bench must
catch them. The draw follows the RTL. The figures below are those of the
release run R26 (commit 630f562), whose survivors are, by number and
change, those of release 2.2's run R24.

.. list-table:: Mutants caught (sign-off's draw)
   :header-rows: 1

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - ``eca_top``
     - 28
     - 17
   * - ``eca_slice``, by the slice bench
     - 26
     - 15 (16 from commit 09c6bdb on, survivor 92 caught: the CI run of
       commit 31f8c9f drew the same and caught 16)

Each survivor below was traced from its place in the RTL to the ports,
except where the last column says otherwise. A traced survivor can't
change a port value under any sequence that the interface allows, so it
stays as a survivor.

.. list-table:: Survivors of the slice
   :header-rows: 1

   * - number
     - draw
     - change
     - why no port of the slice shows it
   * - 7
     - all
     - ``rtl/eca_hold.sv:77``: ``u_hold.g_bank[1].bank_read`` stuck at 1,
       so hold buffer bank 1 reads in every free cycle
     - The fold lane, a replay beat and the MBIST compare each take the
       macro's read data exactly three cycles after their own read, and
       never in a cycle after an extra read.
   * - 17
     - all
     - ``rtl/eca_order.sv:489``: configuration packets held by the fold
       hold as well
     - A configuration packet whose header bits 7:0 equal the folding
       stripe's tag waits for the finish. A write needs the engine idle,
       which it is not while a fold runs, so its status does not change;
       a ``WINDOW_ENTRY`` read around a finish may return either value
       (interface document, Ordering).
   * - 24, 28, 98
     - all, all, control
     - ``rtl/eca_order.sv:994`` and ``:1009``: the due bit, the folding
       bit and the busy places of a slot not cleared when a version
       allocates the slot
     - A slot is freed only by a fold finish with no busy place, which
       leaves its due, folding and busy bits clear, and a reset clears
       them all, so the clear writes the value that the bit holds.
   * - 90
     - control
     - ``rtl/eca_order.sv:247``: the finish's age rule left out of a
       replay's take
     - During a replay only its first beat (a decision) and its last (a
       finish) hold a waiting finish back, so the finish is taken within
       a cycle or two, inside the rule's bound; a held version of the
       folding stripe becomes due only at that stripe's own finish.
   * - 91
     - control
     - ``rtl/eca_accum.sv:287``: a fold pass's beat end read at bit 2 of
       the pass mask in place of bit 3, or bit 0 in place of bit 1
     - At four columns every fold pass holds all ``L`` fragments, so both
       bits are set whenever the last fragment is 1 or 3.
   * - 92
     - control
     - ``rtl/eca_order.sv:1146``: apply queue entry 0 counted as staying
       only in the cycle in which it leaves, in the fold's own-stripe wait
     - None: a rejected packet's record of the folding stripe that waits
       in entry 0 while the fold's last pass is ready lets the commit's
       record go first, against the interface's order. The case
       ``copy_behind_queued_passes`` of the slice bench's
       ``design_review`` now steps the copy's record through every queue
       entry (commit 09c6bdb, after R26) and fails with the mutant at each
       entry, with and without random register start values.
   * - 105
     - control
     - ``rtl/eca_sram_256x64.sv:48``: the window macro's read register
       loaded in every cycle
     - The macro's read data holds between reads, so the register loads
       the value that it already holds.

.. list-table:: Survivors of the top
   :header-rows: 1

   * - number
     - draw
     - change
     - why no port shows it
   * - 4
     - all
     - ``rtl/eca_bist_collar.sv:96``: a collar's run end taken in every
       cycle of the run, in accumulator 4 of slice 1
     - Its done bit then follows the last operation during the run and
       ends on the same value; ingress is held off during a run, so
       ``MBIST_RESULT`` is read only after it.
   * - 7
     - all
     - bit 29 of the read register of hold buffer bank 1 in slice 3
       cleared in cycles without a read
     - Every reader takes the register three cycles after its own read,
       in the cycle after it was loaded.
   * - 90
     - control
     - accumulator 7 of slice 3 tested without its select bit
     - Every accumulator line is zero while the engine is idle, the March
       of the unselected macro ends with the zero walk, and the collar's
       result is armed only by the select at the run's start.
   * - 96
     - control
     - ``rtl/eca_accum.sv:287``: every fold pass of slice 3 taken as its
       beat's end
     - At four columns every fold pass is its beat's only pass.
   * - 103
     - control
     - ``rtl/eca_bist_collar.sv:74``: the compare pipeline of accumulator
       3's collar in slice 3 never reset
     - Not traced (open).

