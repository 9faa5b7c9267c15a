Release 2.3
===========

Release 2.3 repairs one fault of release 2.2's RTL (commit cd9b2a1), shown
at the ports of ``eca_top``, and lays both levels out again with release
2.2's flow. The RTL changes in commit 7ced18c.

A commit that never finished behind a packet cut short
------------------------------------------------------

The case: ``NUM_COLUMNS`` 4, ``L`` = 1, ``WINDOW_DEPTH`` 1,
``WINDOW_BASE`` 0xE765DE9C, read latency 32 cycles, every handshake of the
far side ready. A commit of tag 0xE765DE9C18 at its expected version,
accepted whole, is followed at once by an update of tag 0xE765DEA318
(outside the window, the same tag bits 7:0) with ``in_last`` on its third
beat. The malformed record comes and ``in_ready`` stays low, as the
interface says, but the commit writes seven of its eight beats and its
record never comes.

Cause, in ``eca_order``: release 2.2's record order repair made the fold
lane's last pass wait while D2 owed the record of a rejected packet of its
stripe (``owed_valid``, tag bits 7:0), and that record leaves D2 with the
packet's last beat. The malformed beat stays at the top's ingress head
until reset and never reaches the slices, so the rejected packet's last
beat never came, ``owed_valid`` stayed set and the last pass, which carries
the last beat's sums and the commit's record, never entered A0. A trial
that never set ``owed_valid`` returned the record in every case, which
showed the cause, but gave up the order that the wait keeps.

A second wait of the same kind was found with the new test: the fold
lane read no beat at or past the count that D2 had written of the packet
D2 was writing into the hold buffer whenever that packet had the fold's
slot, even at another place. A next version of the commit's stripe, held
and cut short, therefore stopped the commit's last hold buffer read. With
the cut beat alone (below), the held update case still wrote 7 of 8 beats.

The change (commit 7ced18c):

- ``eca_ingress`` sends a malformed beat after a packet's first once to the
  slices as a cut beat: opcode 0xF in ``in_header`` bits 63:60, ``in_last``
  high, against an input credit. The beat then stays at the head as before
  and serves the malformed record. A malformed first beat sends nothing.
- ``eca_order`` lets a cut beat leave D2 with no pass, record or hold
  buffer write. It clears ``owed_valid``, since the top's malformed record
  stands for the packet, and leaves the hold buffer write of a held or
  parked packet open, so no fold or replay reads its missing beats. S0
  stays inside the packet until reset, so no replay starts after it.
- The fold lane's hold read waits for D2's write only at the fold's own
  place (``hold_place`` against ``lane_read_place``).

The record order of release 2.2 holds: the last pass still waits for every
owed record that will come, and a cut packet owes none. The bound of 19
cycles on a ready fold pass is unchanged; the cycles of the owed wait were
already left out, and the cut beat only ends them (specification, Sharing
A0).

The tests on release 2.2's RTL
------------------------------

The new test (commit 0dd610c) sends a commit accepted whole and at once a
packet that ``in_last`` cuts short: a copy, a version beyond the window, a
stale version, an outside-window tag with the commit's bits 7:0, or the
next version as a held update or commit, cut on beats 2 to 7 or with
``in_last`` missing on the eighth. It waits for every record owed and
counts the commit's writes. The scoreboard now keeps checking the folds
decided before a malformed packet.

.. list-table::
   :header-rows: 1

   * - run
     - release 2.2's RTL
     - repaired RTL
   * - ``malformed`` (13 cases at its end)
     - fails at the first case: 7 of 8 writes, record 050000e765de9c18
       not returned after 1,000 cycles
     - passes
   * - ``+test=cut_behind_commit`` (37 cases), with the stop on the first
       failure taken out for this count only
     - all 37 fail: 7 of 8 writes at ``L`` = 1, 28 of 32 at ``L`` = 4, the
       commit's record never returned
     - passes
   * - two-column trial (``scripts/run_cols2.sh``), ``cut_behind_commit``
     - not run
     - passes, with the ordering, workload and design review runs

Every run of both benches passes on the repaired RTL, and so do the
wrapper benches (``scripts/run_probes.sh``). The bench figures of the
workload runs equal release 2.2's.

The pipeline model
------------------

The Murphi pipeline model lets the host cut one packet short after its
first beat (``CUT``), with the cut beat as built, and its liveness property
asks after a cut for a record of every packet but the cut one and the
versions held when or after it came. Fault 24 (the cut beat leaves the
owed-record wait, release 2.2's rule) and fault 25 (the fold read waits for
any packet of its slot, release 2.2's RTL) each fail that property in both
liveness runs. ``make model`` passed: 22.2 million states at full size in
491 s with every cover point hit, a cut beat ending a last pass's wait
among them, and 181,000 and 396,000 states in the liveness runs.

Layout
------

Release run R25 (``make signoff SIGNOFF_RELEASE=1`` from a clean clone at
commit 0dd610c) laid both levels out and wrote the hand-off. Its slice
layout showed a setup slack at SS well below release 2.2's record (the
flow's own report +50.9 ps against +84.1 ps), beyond the record check's
2% of the period, so R25 was stopped at the start of the slice's sign-off.
Its layouts, copied into the working build with every stage unchanged,
gave the figures that ``--record`` runs of the size, placement, routing,
power, slack, constrained and exceptions checks wrote to
``runs/signoff.csv`` (commit 630f562). The top's power row keeps release
2.2's 477.791 mW, because a run with ``--only`` counts no slice power (it
gave the top's own 21.48 mW); with each slice at 114.15 mW the whole is
478.08 mW.

Release run R26
---------------

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=10`` from a clean clone at
commit 630f562, with ``build/`` empty, ran from 18:30 to 20:40. Its final DEF and
netlist of both levels are byte for byte R25's.

.. code-block:: text

   SIGNOFF PASS eca_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       5 of 5 items passed, 504 s
   PASS  record       21 of 21 items passed, 0 s
   manifest build/handoff/manifest.csv: 34 files listed, 0 faults
   PASS  mutants      2 of 2 items passed, 2540 s
   PASS  drc          3 of 3 items passed, 2867 s
   PASS  faults       18 of 18 items passed, 784 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS eca_top: 31 passed; not applicable: frozen, antenna, rebuilt
   flat timing: PASS
   slvt share: PASS
   floor geometry: PASS, 0 faults
   ir share: PASS, 0 faults

.. list-table:: Sign-off WNS, ps (release 2.2's R24 in brackets)
   :header-rows: 1

   * - level, check
     - SS
     - TT
     - FF
   * - slice setup, func
     - +66.2 (+95.5)
     - +212.7 (+238.8)
     - +290.0 (+298.3)
   * - slice setup, shift
     - +5,016.2 (+5,059.1)
     - +5,162.7 (+5,188.8)
     - +5,240.0 (+5,248.3)
   * - slice hold, every mode
     - +20.4 (+16.8)
     - +14.7 (+13.1)
     - +10.4 (+8.4)
   * - top setup, func and mbist
     - +51.4 (+38.2)
     - +160.3 (+179.1)
     - +217.7 (+227.1)
   * - top setup, shift
     - +5,467.9 (+5,438.2)
     - +5,601.3 (+5,579.1)
     - +5,676.0 (+5,658.1)
   * - top hold, every mode
     - +22.6 (+16.3)
     - +17.0 (+5.7)
     - +9.4 (+1.9)

The slice's mbist mode keeps +66.8 ps at SS. Its worst setup path at SS
runs from ``in_header[61]`` (an opcode bit) into the window macro's
address register, and its worst hold path at FF from ``scan_in[23]`` into
a scan input of a read FIFO entry. The top's worst setup path at SS runs
from ``mem_r_valid`` into the memory stage's outstanding-read count, and
``rst_n`` into the synchronizer keeps more. Its worst hold path at FF runs
from ``cpl_ready`` into the completion unit's own valid. ``mem_w_ready``
into the memory stage's write valid, release 2.2's worst at FF (1.9 ps),
is now the worst hold path at SS (+22.6 ps) and TT (+17.0 ps) only.

.. list-table:: Flat timing (``make flat-timing``), WNS in ps, TNS 0
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - 42.2
     - 26.1
     - 206.4
     - 12.7
   * - mbist
     - 42.4
     - 26.2
     - 206.5
     - 12.7
   * - shift
     - 5,458.1
     - 27.0
     - 5,673.9
     - 12.7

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
     - 10,692
     - 450.7
     - 456.0
     - 460.7
   * - SS
     - slices
     - 14,310 each
     - 409.1
     - 463.2 to 464.3
     - 484.2
   * - FF
     - top
     - 10,692
     - 264.4
     - 270.9
     - 276.8
   * - FF
     - slices
     - 14,310 each
     - 247.8
     - 279.9 to 280.6
     - 290.8

.. list-table:: Clocks at sign-off (R24 in brackets)
   :header-rows: 1

   * - level
     - latency
     - skew
     - port registers from the mean
     - slew at TT
   * - slice
     - 260.0 ps
     - 28.3 ps (45.3)
     - 17.8 ps (24.5)
     - 42.7 ps
   * - top
     - 464.3 ps
     - 15.8 ps (26.2)
     - 7.7 ps (15.7)
     - 34.1 ps (41.9)

The slice's tree has 577 clock buffers (630 in R24), and its skew is back
under the tree builder's target of 30 ps with no change to the flow.

.. list-table:: Power on the locked workload at TT, mW (R24 in brackets)
   :header-rows: 1

   * - part
     - slice
     - top
   * - total
     - 114.15 (114.11)
     - 478.08 (477.79)
   * - clock
     - 3.83 (3.86)
     - 3.83 (3.57)
   * - sequential
     - 11.53 (11.61)
     - 10.75 (10.75)
   * - combinational
     - 6.05 (5.90)
     - 6.91 (7.01)
   * - macro
     - 92.74 (92.75)
     - 456.60 (456.45)
   * - internal
     - 64.53 (64.52)
     - 13.00 (12.90)
   * - switching
     - 8.18 (8.15)
     - 8.43 (8.37)
   * - leakage
     - 1.44 (1.44)
     - 0.05 (0.07)

Static drop: slice 0.508% on VDD and 0.507% on VSS, top 1.296% and 1.303%
with each slice at its run's 114.2 mW; ``make ir-share`` adds them to
1.811% of 3%. DRC ran on 59 of the slice's 294 windows and 282 of the
top's 1,408, with no violation beyond the rules that stock blocks break.

Hold buffers (``scripts/hold_buffers.py``): 538 in the slice (504 in
R24) and 1,888 in the top (2,243), 1,595 of them the input ports' own.

Own checks (``make checks`` inside R26): scan shift through every chain
of both levels (1,691 and 8,373 bits, none wrong) and capture (10,268 of
the slice's 14,299 flops and 5,615 of the top's 10,691 with a known cone
value, none wrong); MBIST of all 44 macros in 2,859 cycles with no fail,
and each planted fault shown only by its macro; SRAM path slack 418.2 ps
(limit 30 ps); SLVT share 1.35% and 6.89%; floor geometry and the drop
shares pass. ``make checks-fail-unplanted`` then showed the capture check
failing on a broken cell model (889 of the slice's 10,268 compared bits
wrong) and the drop shares failing on both broken inputs. R26 ended with
every step at exit 0:

.. code-block:: text

   signoff step eca_slice: exit 0
   signoff step eca_top: exit 0
   signoff step flat_timing: exit 0
   signoff step checks: exit 0
   signoff step checks_fail: exit 0

Mutants
-------

R26's survivors at each level are R24's, by number and change: at
the slice 7, 17, 24, 28, 90, 91, 92, 98 and 105 (26 of 30 and 15 of 20
caught), at the top 4, 7, 90, 96 and 103 (28 of 30 and 17 of 20). The case
``copy_behind_queued_passes``, added after R24 to catch the slice's 92,
did not catch it in R26. The mutant inverts the staying term of apply
queue entry 0 only, and under the sign-off's random register start values
the case's copy records sat in entries 3 to 7; with the bench's own start
the same case catches it. The sign-off's mutant bench, run by hand with
``+signoff_mutant=92`` and without the random start, fails
``design_review`` at cycle 17,041. The case now sends one filler with gaps
of 0 to 4 cycles eight times over, so the copy's record steps through
every entry (commit 09c6bdb). A copy of the RTL with the term inverted at
each of the eight entries in turn fails ``design_review`` at every entry,
with and without random start values, and the sign-off command's mutant
check in the CI run of commit 31f8c9f (``make ci``) caught 92 with the
rest of R26's draw: 26 of 30 and 16 of 20 at the slice.

After R26
---------

CI (``.ci/run`` on a clean clone with an empty HOME) at commit 31f8c9f
passed the function checks of both levels, the slice's mutants among them
(26 of 30 and 16 of 20, survivor 92 caught), but failed at ``ci-equiv``:
the placed slice against the RTL ended with no answer after 14 minutes.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The job had never taken synthesis's stages as hints, which the
equivalence of the synthesized slice takes. With them the same placed
netlist is proved in 20 s (commit 51abd70, in ``tools/``); a trial that
named the reset instead was still searching after 13 minutes and was
stopped. CI at commit 51abd70 then passed in 1,443 s: the function checks,
the placed slice and the top proved equivalent to the RTL (the top whole
and each of its seven units), both early sign-offs, the wrapper benches
and every bench run in four-state simulation.
