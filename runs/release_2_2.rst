Release 2.2
===========

Release 2.2 repairs three faults of release 2.1's RTL (commit 7558dbc),
each shown at the ports of ``eca_top``, and lays both levels out again
with release 2.1's flow. The RTL changes in commits 7d670a5 (record order
behind a commit), 238f9aa (write-back at two passes a beat) and cd9b2a1
(reset through the synchronizer).

Record order behind a commit
----------------------------

A copy of a commit sent right behind it is rejected as duplicate while the
commit waits for its fold, so its record belongs ahead of the commit's.
In ``eca_order`` the fold lane's own-stripe wait saw only the apply queue's
entries and D2's operation of the current cycle. A rejected update needs
A0 for its last beat alone, so its record entered the queue seven or more
cycles after the decision, by which time the fold's last pass had carried
the commit's record into A0, and the top's in-order completion queue kept
that order. A packet decided between the last pass and the finish was
decided against the folding stripe after the commit's record had gone.

The change:

- D2 keeps the stripe of a rejected packet whose record is still to come
  (``owed_valid``, ``owed_tag``), and the fold lane's last pass also waits
  while that stripe is its own, or while D2 holds an undecided first beat
  of its stripe that the fold does not hold back.
- From the cycle in which the last pass is ready or taken until the finish
  has left its register, a first beat of the stripe waits undecided in D2
  (``fold_hold``), so no packet of the stripe is decided between the
  commit's record and the finish, and a stream of copies cannot starve the
  fold.
- The finish no longer waits for such a first beat, nor for a first beat
  in D1. A first beat waiting in D1 or D2 across a close takes the written
  window entry, and D2 drops the closed slot from its tag match.
- The fold lane's ``wait_bound`` assertion leaves out the cycles in which a
  packet of the stripe still owes its record. Once that packet's record has
  left D2 it counts among the apply queue's 8 entries, so the bound of 19
  cycles stands (specification, Sharing A0).

A trial that only made the fold wait for a pending rejected record passed
the reported case, but a copy decided after the last pass still came after
the commit's record at ``L`` = 3, and streams of copies held the fold past
the bound. The hold of D2's first beats covers both.

Write-back at two passes a beat
-------------------------------

With ``NUM_COLUMNS`` 2 and four local fragments, ``eca_accum`` counted a
beat's sums ready for the write-out only after the pass over fragment
``L-1``, the second pass, a cycle after the first. The fold lane reserves a
whole beat of the eight-sum ring at the first pass and frees a sum as it is
written out, so the loop from reserving a beat to freeing it took one
cycle more than the ring of two beats covers, and every eighth write left a
gap (0.890 writes per cycle). A fold pass's sums now count as ready as soon
as the pass has written them, by its fragment mask, and the fold tag of the
write-out is taken at every fold pass.

Reset on the port handshakes
----------------------------

``eca_top`` ANDed ``in_ready``, ``cpl_valid``, ``mem_ar_valid``,
``mem_r_ready`` and ``mem_w_valid`` with ``rst_sync_n``, which
``eca_reset_sync`` cleared asynchronously, so each output fell a clear to
Q and a gate after ``rst_n``, at any moment of the cycle. The
synchronizer's two flops now have no clear: ``rst_n`` reaches only the
first stage's D input, the handshakes fall at the second rising edge after
``rst_n`` falls, two edges before the units clear, and every path of the
reset but the first stage's input is timed as usual. The SDC bounds
``rst_n`` to the first stage within one period, the crossing's reason in
``signoff/eca_top.toml`` says what holds, and the capture-cone model of the
scan check takes the synchronizer's plain flops as following their D.

The tests on release 2.1's RTL
------------------------------

Each new test was run on release 2.1's RTL with the new testbench, and on
the repaired RTL.

.. list-table::
   :header-rows: 1

   * - test
     - release 2.1's RTL
     - repaired RTL
   * - scoreboard order check, ``design_review`` of both benches
     - fails at R3-1's copy at ``L`` = 1, whose record came in cycle 3880,
       a cycle after the commit's
     - passes
   * - record order sweep (``+test=commit_order``, the end of
       ``design_review``)
     - 75 records out of order in 9 cases at four columns
     - none out of order; 114 packets decided against a fold at four
       columns, 112 at two
   * - write-back streams (end of ``workload``), two-column trial
     - 0.890 writes per cycle at ``L`` = 4 (95 cycles without a write among
       863), 1.000 at 1 to 3; the run fails
     - 1.000 at every ``L``
   * - reset points (end of ``resets``)
     - the five handshakes fell 0.990 ns after a rising edge at every one
       of the 7 points; the run fails
     - every change at a rising edge, all low from the second edge
   * - own stripe wait probe (``scripts/run_probes.sh``, ``design_review``)
     - fails: a fold finish waited at 29,497 ns while D2 waited for a
       completion credit
     - passes; the case came for 42 cycles at the top and 40 at the slice

The first three also fail the two-column trial (``scripts/run_cols2.sh``)
on release 2.1's RTL: ``workload`` on the write-back and ``design_review``
on the record order. On the repaired RTL the trial passes all four runs,
now that it judges the latency limit and the records behind a commit only
up to ``NUM_COLUMNS`` fragments (with ``L`` above it a plain update takes
19 cycles in the bench's count, 18 in the specification's).

The planted faults ``own_slot_d2`` and ``finish_ignored`` follow the
changed lines. With only the own slot wait cut, the last pass's wait for
the owed record kept every record in order, and no run of the top bench
failed, so ``own_slot_d2`` now also lets the last pass ignore a record
that D2 owes; the ``ordering`` and ``design_review`` runs then fail at the
ports. ``finish_ignored`` cuts the own slot wait alone and lets the lane
take A0 while a finish waits; both wrapper benches fail ``design_review``
on a fold pass ahead of its stripe's record waiting in D2.

The pipeline model
------------------

The Murphi pipeline model takes the new rules (``doc/ordering_model.rst``,
decision 15) and a property that every record of a stripe comes on its
side of each commit. Faults 20 to 23 remove the claim of a ready last pass,
its wait for an owed record, and the window bypasses of D2 and D1; each
fails. Faults 6 and 18 no longer apply: with the claim in place a decision
in the finish's cycle belongs to another stripe, and the age rule's old
trace needed a finish that waits for a first beat in D1. ``make model``
passed: 13.3 million states at full size with every cover point hit, 395
to 425 s at a load of 10 to 14 on 15 cores; ``make model-faults`` caught
every listed fault in 48 minutes. At that load the full run passed the
former limit of 300 s, so the limits are now 900 s and 1,200 s for the age
run. Rumur was not installed on this machine and was added as the Debian
package ``rumur``.

Layout
------

The repaired RTL was laid out once with the flow of release 2.1 in a
working build (``make signoff`` on the commit of the tools change,
3998e6a), and the release run from a clean clone repeated it: the slice's
final netlist and DEF of both are identical. Sign-off on that build showed
figures that release 2.1's record no longer held, which ``--record`` runs
of the moved checks renewed before the release run (commit 871b966).

Release run R24
---------------

``make signoff SIGNOFF_RELEASE=1`` from a clean clone at commit 871b966,
with ``build/`` empty, then ``make handoff``.

.. list-table:: Sign-off WNS, ps (release 2.1's R23 in brackets)
   :header-rows: 1

   * - level, check
     - SS
     - TT
     - FF
   * - slice setup, func and mbist
     - +95.5 (+60.1)
     - +238.8 (+215.1)
     - +298.3 (+288.4)
   * - slice setup, shift
     - +5,059.1 (+5,028.8)
     - +5,188.8 (+5,165.1)
     - +5,248.3 (+5,238.4)
   * - slice hold, every mode
     - +16.8 (+23.6)
     - +13.1 (+18.3)
     - +8.4 (+7.4)
   * - top setup, func and mbist
     - +38.2 (+49.3)
     - +179.1 (+159.8)
     - +227.1 (+208.9)
   * - top setup, shift
     - +5,438.2 (+5,449.3)
     - +5,579.1 (+5,592.1)
     - +5,658.1 (+5,672.8)
   * - top hold, every mode
     - +16.3 (+29.4)
     - +5.7 (+20.7)
     - +1.9 (+13.0)

The top's worst setup figure at SS is now the path from ``rst_n`` into
the synchronizer's first flop, which the SDC bounds to one period with the
input delay of 400 ps and the reference register's latency in it. Its
worst clocked path, ``scan_in[120]`` into a scan input of ``u_slice3``,
keeps 55.9 ps (R23's worst, of the same kind, 49.3 ps). The top's hold at
FF is set by ``mem_w_ready`` into ``u_mem_stage.mem_w_valid``: the input's
budget counts from the top's mean register (a store entry at 259.7 ps at
FF), and the capture flop hangs 35 ps later on a deep branch of the tree
(``clkbuf_leaf_120_clk``), behind a setup buffer and two gates of 52 ps.
Flat timing reads 10.2 ps there, since the slices' registers count in its
mean.

.. list-table:: Flat timing (``make flat-timing``), WNS in ps, TNS 0
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - 39.0
     - 26.9
     - 222.2
     - 10.2
   * - mbist
     - 38.9
     - 27.4
     - 221.0
     - 10.2
   * - shift
     - 5,437.1
     - 25.5
     - 5,659.6
     - 10.2

.. list-table:: Flat clock arrival at the registers, ps
   :header-rows: 1

   * - corner
     - group
     - registers
     - min
     - mean
     - max
   * - SS
     - top
     - 10,689
     - 444.0
     - 448.8
     - 454.8
   * - SS
     - slices
     - 14,308 each
     - 415.5
     - 458.6 to 463.9
     - 485.3
   * - FF
     - top
     - 10,689
     - 259.4
     - 268.3
     - 280.1
   * - FF
     - slices
     - 14,308 each
     - 251.0
     - 276.9 to 281.8
     - 296.4

.. list-table:: Power on the locked workload at TT, mW (R23 in brackets)
   :header-rows: 1

   * - part
     - slice
     - top
   * - total
     - 114.11 (114.04)
     - 477.79 (477.19)
   * - clock
     - 3.86 (3.83)
     - 3.57 (3.63)
   * - sequential
     - 11.61 (11.55)
     - 10.75 (10.60)
   * - combinational
     - 5.90 (5.91)
     - 7.01 (6.82)
   * - macro
     - 92.75 (92.74)
     - 456.45 (456.14)
   * - internal
     - 64.52 (64.48)
     - 12.90 (12.82)
   * - switching
     - 8.15 (8.11)
     - 8.37 (8.16)
   * - leakage
     - 1.44 (1.45)
     - 0.07 (0.06)

Hold buffers (``scripts/hold_buffers.py``): 504 in the slice (595 in
R23) and 2,243 in the top (2,224), 1,607 of them the input ports' own.

The slice's clock tree grew from 522 to 630 buffers, and its skew at
sign-off from 27.8 to 45.3 ps, port skew from 13.8 to 24.5 ps. Without
derates the slice's registers spread over 49.7 ps at SS (``make
clock-arrivals``): the leaves ``clkbuf_leaf_90`` and ``94`` to ``98``,
near x 70 um and y 130 um, clock their 261 registers at 275 to 285 ps
against a mean of 261.5 ps, and the earliest registers, behind the
accumulators' clock gates, arrive at 235.8 ps. The tree builder reported
35.2 ps of skew at the tree stage against its target of 30 ps. The flow
is release 2.1's; only the RTL changed, by 18 flops in ``u_order`` and
``u_lane``, so the tree's clustering came out differently.

After R24
---------

R24's draw left the slice's control mutant 92 alive: the own-stripe wait
counting only the queue entry that leaves in the cycle. It lets a fold's
last pass go ahead of a rejected record of its stripe that sits in the
apply queue behind another stripe's entry, which the interface's order
forbids, so it got a test. ``copy_behind_queued_passes`` (commit 26dd5df,
``design_review`` of both benches) keeps the fold lane in A0 with two
commits ahead and queues a copy's record behind plain updates' passes. On
the mutant the slice bench failed at cycle 16,405 and the top bench at
cycle 18,194, each with the copy's record a cycle after the commit's; 7 and
8 of the 12 cases catch it. At four fragments the lane leaves A0 free
often enough that the queue empties, and 360 cases found nothing there.

R24's verdicts
~~~~~~~~~~~~~~

R24 started at 11:55. Its verdicts:

.. code-block:: text

   SIGNOFF PASS eca_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       5 of 5 items passed, 936 s
   PASS  record       21 of 21 items passed, 0 s
   manifest build/handoff/manifest.csv: 34 files listed, 0 faults
   eca_top, under --release: lock, size, structure, design, equiv,
   placement, crossings, bench, rtl, coverage, power, parasitics,
   electrical, slack, corners, lvs, grid, macros, ir, gatesim, routing,
   PASS  faults       18 of 18 items passed, 1010 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS eca_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's sign-off ended at about 15:50, with clock skew 26.2 ps (16.0
in R23), port skew 15.7 ps and drop 1.295% and 1.302%. R24's flat timing step then passed (exit 0, the figures above). The other steps after the
top (flat timing, own checks, their failure
demonstrations) were still running when the session's time ended. The working build's
layouts are byte for byte those of R24 (final DEF and netlist of both
levels), and there flat timing passed (above), the own checks passed
(scan shift and capture of both levels, MBIST with its planted faults,
SRAM path slack 537.1 ps, SLVT 1.81% and 8.34%, floor geometry), and its
top sign-off passed every check it reached before it was stopped to free
the machine for R24 (the same list up to ``ir``). ``make ir-share`` ran in
neither. CI (``.ci/run`` with an empty HOME) passed at commit 871b966 in
45 minutes on a loaded machine.
