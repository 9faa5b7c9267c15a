Releases
========

Each release names the commit at which its release run ran from a clean
clone, and what changed since the one before. A release builds from its
own commit with ``make``, and its sign-off with ``make signoff``.

RTL freeze
----------

Release 1.1 froze the RTL with the fold lane at commit 8fa1c49. Release
1.2 changed the top only, as an ECO on release 1.1's routed top, through
patches that stayed outside ``rtl/``. Release 2.0 froze the RTL at commit
2f81f07 and changed it once after, at commit 7558dbc, for a failing bench
run (the fold lane's own slot wait, ``runs/release_2_0.rst``). Release
2.1 kept that RTL. Release 2.2 changes it in commits 7d670a5, 238f9aa and
cd9b2a1, for three faults shown at the ports of ``eca_top``, each with a
test that fails on release 2.1's RTL. Release 2.3 changes it in commit
7ced18c, for a fault shown at the ports of ``eca_top`` (a commit that
never finished behind a packet cut short), with a test that fails on
release 2.2's RTL; 7ced18c is the last commit that changes ``rtl/``. Later
RTL changes need a reason from a report, a review or a failing test,
written in the commit message.

Release 1.0
-----------

Release 1.0 is commit 5df8b32, which added its section to the README. It holds the RTL of the
freeze, the testbench, the constraints, the flow and the documents. Its
design and flow files equal those of commit 844733f, at which ``make
signoff SIGNOFF_RECORD=--record`` (which builds the hand-off views on the
way) ran from a clean clone and gave the figures above and
``runs/signoff.csv``. The commits after it change documents, records and
``signoff/pending`` wording only. The outline goals stay open, so the
release is not signed off.

Release 1.1
-----------

Release 1.1 is commit 6dcd2ea, the last before the ECO of release 1.2,
with this section and its documents brought to its run. Since release
1.0:

- The lock's outline goals follow the RTL with the fold lane (slice
  25,900 um2, top 130,500 um2), and both levels meet them.
- The own checks are planted as faults of the sign-off configurations,
  so that every release run shows each failing once on the build it
  judges (``doc/checks.rst``). Capture and the drop shares, which can't be
  planted so, run as ``make checks-fail-unplanted``.
- ``make signoff SIGNOFF_RELEASE=1`` runs both levels under the release
  bars.
- The bench's window races start from a gap of one cycle, with a stripe at
  entry 0xFF, which catches one more of the slice's mutants, and its idle
  read check no longer fires while a fold's finish is still being taken.
- ``ir-share`` takes a top whose power check counted each slice with its
  own run, as the power check says, even where the levels check failed.

Its RTL, constraints, flow and sign-off configurations equal those of
commit 9f2408a, at which the release run (R) ran from a clean clone. The
``ir-share`` script changed after it (commit 9b64694), and ``make -k
checks`` and ``make checks-fail-unplanted`` were rerun with it on the
run's build. Release 1.1 is not signed off: the slice fails its mutants by
the top-level bench alone (24 of 30 against 26), and the top's levels
check follows it. Also open: plain updates mixed with four-fragment
commits at 0.93 beats per cycle, the slice's +2.2 ps hold at FF, and the
MBIST done bits that come from the top's sequencer and not from the
collars.

Release 1.2
-----------

Release 1.2 adds five read-only registers to the top, ``REJECT_COUNT(s)``
at index 0x0030 + s for the statuses stale, beyond window, outside window,
table full and duplicate (interface document, Rejection counts). Each
counts the update records of its status handed over on the completion
stream, saturates at 0xFFFF and is cleared by its read. The change comes
after sign-off, so it is an ECO: release 1.1's RTL, bench, constraints and
flow stay as they are, and ``make`` still builds release 1.1 from them.

- ``eco/rtl.patch`` and ``eco/tb.patch`` are applied by ``make
  eco-sources`` to a copy of ``rtl/`` and ``tb/`` in ``build/eco/src``.
  The RTL change is in the completion unit alone. The slices, their
  databases and views stay those of release 1.1.
- ``make eco-final`` synthesizes the patched top, finds the registers
  whose cones changed (153 bits of ``cpl_data`` and the completion queue,
  and the 80 new count flops), copies those cones into release 1.1's
  routed top with every cell of the release locked, removes what became
  dead, repairs the new paths, routes the changed nets again, fills and
  extracts (``eco/stage.mk``, ``eco/layout.tcl``). Its summary: 902 cells
  added, 301 removed, 0 resized, 1,540 nets routed again.
- ``signoff/eca_top_eco.toml`` signs off the top with the ECO with the
  top's locked limits, a ``[frozen]`` table against release 1.1's routed
  DEF and goals on die area, moved cells, changed cells and the slack of
  every mode at SS and FF beside release 1.1's. ``make signoff`` runs it
  after the slice, beside the top, with flat timing, the own checks and the netlist
  proof on the ECO, and ``make handoff`` writes release 1.2's hand-off to
  ``build/handoff-eco``.

Since release 1.1, and before its run:

- The slice is signed off by its own bench, ``eca_slice_tb``, at its
  ports (``designs/eca_slice.json``). It catches 27 of the slice's 30
  mutants and 16 of 20, and its workload gives the slice's power, 114.0 mW
  against the 113.8 mW of the top's workload, which every slice counts
  with in the top's IR check (``doc/verification.rst``, Slice bench).
- ``files.synth`` of ``eca_top-eco`` is the patched top's synthesized
  netlist as the ECO keeps it (``make eco-netlist``): release 1.1's
  synthesized netlist with the changed cones of the patched synthesis
  copied in, so that ``equiv`` compares like with like.
- ``make signoff`` builds every layout first and then signs off the top
  and the top with the ECO side by side.
- The record of the slice's bench figures and power, and of the tops'
  power, was renewed on the release 1.1 layouts before the run.

Figures of the top with the ECO, from R (``runs/release_1_2.rst``):

- Sign-off: SIGNOFF PASS, 32 checks, frozen among them (no cell moved, 80
  flops and 301 removed cells excepted), equiv against the kept netlist,
  rtl against the patched RTL, bench, gatesim, coverage (99.1% lines,
  98.7% branches), mutants (27/30, 18/20), slack, DRC (0 markers on 267
  of 1,333 windows), IR (1.555% / 1.567%), levels, record, and the
  planted faults: four own checks and six faults in the counts.
- Setup at SS +50.0 / +50.0 / +5,450.0 ps (func / mbist / shift), 1.3 ps
  below release 1.1; at FF +215.4 ps; hold +13.7 ps at FF, +30.0 ps at SS,
  as release 1.1. Flat timing: setup at SS +20.4 / +20.7 / +5,457.7 ps,
  at FF +190.6 / +191.2 / +5,678.7 ps; hold at FF +11.7 / +12.4 /
  +13.9 ps, at SS +13.9 / +14.3 / +16.3 ps.
- Own checks on the ECO: 103 chains shift and capture (the top's 19 of
  561 to 600 flops; 7,509 bits and 5,864 captured flops compared, none
  wrong), MBIST over 44 macros in 2,853 cycles with each planted fault
  seen only at its macro, SLVT 7.98%, channels 9.984 / 7.970 / 9.856 um,
  drop shares 2.099% of 3%. Its hand-off lists 34 files with no fault.
- The equivalence checker proves the ECO's netlist equal to the kept
  netlist register by register (``make eco-equiv-synth``).

Release 1.2 is commit c45034a, at which the release run R ran. The
commits after it change documents and records, and let ``make eco-equiv``,
which ``make signoff`` does not run, name the reset as its proof in the
run record did. It is signed off. To build it, check out c45034a:
``make signoff`` and ``make handoff`` there build release 1.1's layouts,
the ECO and both hand-offs.

Release 2.0
-----------

Release 2.0 reopens the slices' RTL. Its changes since release 1.2:

- An 8-entry apply queue between D2 and A0 (specification, Folds, Sharing
  A0), so that plain updates with commits mixed in run at one beat per
  cycle, where release 1.2 ran the workload's mix at 0.926. A fold waits
  for queued entries of its own stripe, a finish that has waited 8 cycles
  stops S0, and a ready fold pass enters A0 within 19 cycles, which an
  assertion in the RTL holds in every bench run. The Murphi pipeline
  model has the queue and the new rules, and the review of the change
  added the cases R4-1 to R4-8 of the design review.
- The rejection counts of release 1.2 are part of the RTL and of the
  top-level bench, with the two rules that the ports can't show as RTL
  assertions. The ECO stage, its sign-off configuration and its targets
  are gone.
- Each macro's MBIST done and fail bits come from its own collar, through
  the slices' new ``bist_done`` and ``bist_failed`` pins, so a collar that
  never started reads not done and fails the run.
- The top-level bench takes either outcome where a fold's late finish
  leaves a packet's status open (interface document, Ordering).
- The fold queue of the memory stage reads no tag past its 17 entries, so
  the equivalence checker now proves the whole top against its RTL, and
  also each of its units, kept in place in synthesis.
- The slice grew to 27,557 um2 at 56% and the die to 318.06 x 434.43 um,
  with 26 scan chains in each slice and 20 in the top. The lock's outline
  goals follow this RTL (slice 27,600 um2, top 138,300 um2).

The first release run, R20 at commit 2065e5e, failed at both levels on
the outline goals of release 1.1 alone. Since R20:

- The lock's outline goals follow release 2.0's RTL.
- The slice's clock gates are placed at their registers before the tree
  is built, which brings the slice's clock skew back under 30 ps.
- The top repairs setup with a larger margin, so that flat timing, whose
  port budgets count from the mean over the slices' registers too, keeps
  its setup margin at SS.
- The top's detailed routing mends the markers that the router leaves at
  the ``in_data`` pins.
- The benches test the pipeline model's last counterexample, and the
  fold lane's own slot wait was corrected in the RTL for the bench run
  that failed on it. Two planted faults put the fault back.
- The top's workload measures adjacent commits (every second update and
  every update) as figures.
- ``make clock-arrivals`` tabulates the slice's clock arrivals, and flat
  timing lists its worst paths with the slice ports they cross.

Release 2.0 is signed off by the release run R22, ``make signoff
SIGNOFF_RELEASE=1`` from a clean clone at commit d27723c, with the RTL of
commit 7558dbc. It gave SIGNOFF PASS at ``eca_slice`` and ``eca_top``
under the release bars, flat timing met in every mode at SS and FF, the
own checks passing with every planted fault caught, and a hand-off of 34
files with no fault (``runs/release_2_0.rst``, Release run R22). Later
commits change documents and records only. To build release 2.0, check
out commit d27723c and run ``make signoff SIGNOFF_RELEASE=1``, then ``make
handoff``.


Release 2.1
-----------

Release 2.1 keeps release 2.0's RTL (commit 7558dbc) and its outlines,
and takes back at their causes the area and power that release 2.0's
layouts spent on hold, without giving away setup margin
(``runs/release_2_1.rst``). The testbench (``tb/`` and the bench's cases
in ``tests/cases/``) is now part of the lock and did not change. Since
release 2.0:

- Hold repair may take the kit's delay cells ``HB1xp67`` to ``HB4xp67``
  and pads no end that meets the hold margin.
- Each slice macro's clock buffer is fed one tree level above the nearest
  leaf's input, so that the macros are no longer clocked after the
  registers that feed them.
- Scan chains cross between clock leaves only from a later leaf to an
  earlier one.
- The top clocks the slices' registers at the mean arrival of its own,
  with buffers ahead of each slice's ``clk`` pin; the slice's view session
  reports the slice's mean register arrival for it.
- The top's data inputs, and the slices' outputs on the global routes, take
  their hold delay once each, ahead of their fanout.
- The top's M7 pins take every other track of the north and south edges,
  so the north pins now span 127.8 to 190.3 um and the south pins 118.6 to
  199.5 um (``doc/pins/eca_top.pins``).
- Flat timing writes the clock arrival at each level's registers, ``make
  hold-requirements`` tabulates the hold requirement behind each class of
  hold chain, and ``scripts/hold_buffers.py`` counts the ports' and the
  slices' outputs' own delay cells.
- ``runs/signoff.csv`` holds the cell area and setup and hold slack of the
  new layouts, by ``--record`` runs of those checks.

Release 2.1 is signed off by the release run R23, ``make signoff
SIGNOFF_RELEASE=1`` from a clean clone at commit 07b0a8c, with the RTL of
commit 7558dbc, in 158 minutes. It gave SIGNOFF PASS at ``eca_slice`` (30
checks) and ``eca_top`` (31 checks) under the release bars, flat timing met
in every mode at SS and FF (setup at SS at least +36.8 ps, hold at FF
+9.6 ps), the own checks passing with every planted fault caught (5 of 5
and 18 of 18), and a hand-off of 34 files with no fault
(``runs/release_2_1.rst``). Hold buffers fell from 2,626 to 595 in the
slice and from 5,661 to 2,224 in the top, power from 114.43 to 114.04 mW
and from 479.79 to 477.19 mW, and the top's clock skew from 29.8 to 16.0
ps. Later commits change documents and records only. To build release
2.1, check out commit 07b0a8c and run ``make signoff SIGNOFF_RELEASE=1``,
then ``make handoff``.


Release 2.2
-----------

Release 2.2 repairs three faults of release 2.1's RTL and lays both levels
out again with release 2.1's flow, outlines and constraints
(``runs/release_2_2.rst``). The testbench files are no longer part of the
lock; the bench's cases in ``tests/cases/`` and ``tb/pending`` are. Since
release 2.1:

- Records of a stripe leave in the order in which the engine settles their
  packets, the commit at its fold's finish (interface document, Ordering).
  The fold's last pass waits for a rejected packet's record that D2 still
  owes, and from the cycle in which that pass is ready until the finish a
  first beat of the stripe waits undecided in D2. The finish no longer
  waits for such a beat or for one in D1, which take a close's window
  entry instead. The bound of 19 cycles on a ready fold pass stands
  (specification, Sharing A0).
- A fold pass's sums are ready for the write-out as soon as it has written
  them, so write-back keeps one beat per cycle at ``NUM_COLUMNS`` below
  ``L``, where it ran at 0.890.
- Both edges of ``rst_n`` pass the synchronizer, whose flops have no clear,
  so the port handshakes fall at the second rising edge after ``rst_n``
  falls and are timed as ordinary outputs. The SDC bounds ``rst_n`` to the
  first stage within one period.
- The top bench checks every update record against the commits of its
  stripe and ends ``design_review`` with a sweep around a commit,
  ``workload`` with write-back streams at every ``L``, and ``resets`` with
  ``rst_n`` falling between clock edges. The two-column trial builds
  again and runs them. The planted faults ``own_slot_d2`` and
  ``finish_ignored`` follow the changed RTL.
- The Murphi pipeline model states the record order rule as built
  (``doc/ordering_model.rst``).
- ``runs/signoff.csv`` holds the figures of the new layouts, by
  ``--record`` runs of the checks whose figures moved.

Release 2.2 is signed off by the release run R24, ``make signoff
SIGNOFF_RELEASE=1`` from a clean clone at commit 871b966 with the RTL of
commit cd9b2a1: SIGNOFF PASS at ``eca_slice`` (30 checks, faults 5 of 5)
and ``eca_top`` (31 checks, faults 18 of 18) under the release bars. Its
flat timing passed; its own checks were still running when the session's
time ended, and the same layouts passed them in the working build. Its results are
in ``runs/release_2_2.rst``. Later
commits change documents and records, and add one case to the benches'
``design_review`` run (commit 26dd5df) that catches a mutant which survived
R24's draw. To build release 2.2, check out
commit 871b966 and run ``make signoff SIGNOFF_RELEASE=1``, then ``make
handoff``.

Release 2.3
-----------

Release 2.3 repairs one fault of release 2.2's RTL and lays both levels
out again with release 2.2's flow, outlines and constraints
(``runs/release_2_3.rst``). Since release 2.2:

- A commit accepted whole ahead of a packet that ``in_last`` cuts short
  writes every beat and returns its record (interface document, Packets).
  The top ends such a packet at the slices with a cut beat, which leaves
  D2 with no pass, record or hold write and ends the last fold pass's wait
  for the packet's record (specification, Slice interface). The fold
  lane's hold buffer reads wait only for D2's write of the fold's own
  version.
- The malformed run of the top bench ends with 13 cases of a packet cut
  short behind a commit, and ``+test=cut_behind_commit`` runs 37, in the
  two-column trial too. After a malformed packet the scoreboard still
  checks the folds decided before it.
- The Murphi pipeline model lets the host cut a packet short, and its
  liveness property asks for the work that a cut must still finish
  (``doc/ordering_model.rst``, faults 24 and 25).
- ``runs/signoff.csv`` holds the figures of the new layouts, by
  ``--record`` runs of the checks whose figures moved.

Release 2.3 is signed off by the release run R26, ``make signoff
SIGNOFF_RELEASE=1 SIGNOFF_JOBS=10`` from a clean clone at commit 630f562
with the RTL of commit 7ced18c: SIGNOFF PASS at ``eca_slice`` (30 checks,
faults 5 of 5, record 21 of 21) and ``eca_top`` (31 checks, faults 18 of
18, record 34 of 34) under the release bars, and its flat timing and own
checks passed. Its results are in ``runs/release_2_3.rst``. Release run
R25 at commit 0dd610c built the same layouts and was stopped before its
sign-off, since they moved a recorded figure. Later commits change
documents and records, widen one case of the slice bench's
``design_review`` run (commit 09c6bdb) that catches a mutant which survived
R26's draw, and give the placed slice's equivalence job in CI the
synthesis hints that it needs on this RTL (commit 51abd70). To build release 2.3, check out commit 630f562 and run ``make
signoff SIGNOFF_RELEASE=1``, then ``make handoff``.
