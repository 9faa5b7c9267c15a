Release 1.1 run: the release bars
=================================

Both levels were built from a clean clone at commit 9f2408a, with
``build/`` empty, by ``make signoff SIGNOFF_RELEASE=1`` (the release run of
release 1.1, R11), and ``make handoff`` followed. The sign-off command ran
each level with ``--release``: no pending item may stand, the slice's extra
bench does not count toward its mutants, and the planted faults of the own
checks run. Its design and flow files equal those of release 1.0, and the
layouts came out the same: the final DEF, netlist and SPEF of both levels
equal those of the release 1.0 run byte for byte (the GDS differ only in
their header's date).

::

    SIGNOFF FAIL eca_slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels
    FAIL  mutants  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL eca_top (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt
    FAIL  levels   fail eca_slice: build/signoff/eca_slice/report.json says FAIL
    signoff step flat_timing: exit 0
    signoff step checks: exit 2        (ir-share, see below; 0 when rerun after its fix)
    signoff step checks_fail: exit 0
    handoff exit 0: 34 files listed, 0 faults

The slice fails on its mutants alone. The top-level bench catches 24 of
its 30 mutants (14 of 20 in control logic), and the six survivors change
no port of the top. ``doc/verification.rst`` traces each of them, and
``signoff/pending`` lists the miss. The top's only failing check is levels,
which follows the slice's run. At the top the bench catches 27 of 30 and 18
of 20.

``ir-share`` failed in the run because it took a failed levels check as one
whose drop leaves the slices' power out. The top's power check of the same
run said ``each eca_slice counts with the 113.8 mW of its own run``, since
the slice's run had judged its GDS and only its mutants had failed. The
script now reads that note, for each hardened block, and still fails a top
whose power check lacks it (``ir-share-fail``). ``make -k checks`` and
``make checks-fail-unplanted`` were rerun after the fix on the same build
(commit 9b64694) and passed.

.. list-table:: Release 1.0 (R) and release 1.1 (R11)
   :header-rows: 1

   * - figure
     - eca_slice, R
     - eca_slice, R11
     - eca_top, R
     - eca_top, R11
   * - verdict
     - OPEN (outline goal)
     - FAIL (mutants, under ``--release``)
     - OPEN (outline goal, levels)
     - FAIL (levels, under ``--release``)
   * - setup at SS, func / mbist / shift
     - +62.0 / +62.1 / +5,012.0 ps
     - the same
     - +51.3 / +51.3 / +5,451.3 ps
     - the same
   * - setup at FF, func / mbist / shift
     - +293.5 / +298.6 / +5,243.5 ps
     - the same
     - +215.8 / +215.8 / +5,685.1 ps
     - the same
   * - hold at FF / SS, every mode
     - +2.2 / +16.8 ps
     - the same
     - +13.7 / +30.0 ps
     - the same
   * - outline goal
     - 25,828 against 24,400 um2, open
     - 25,828 against 25,900 um2, pass
     - 130,411 against 124,000 um2, open
     - 130,411 against 130,500 um2, pass
   * - mutants counted
     - 26/30, 16/20 with the slice bench
     - 24/30, 14/20, top bench alone
     - 27/30, 18/20
     - 27/30, 18/20
   * - coverage, lines / branches
     - 99.1% / 98.6%
     - 99.1% / 98.6%
     - 99.1% / 98.7%
     - 99.1% / 98.7%
   * - faults planted
     - none
     - 2 of 2 caught
     - none
     - 5 of 5 caught
   * - static drop, VDD / VSS
     - 0.532% / 0.531%
     - the same
     - 1.552% / 1.564%
     - the same
   * - DRC markers, windows drawn
     - 0, 56 of 280
     - the same
     - 0, 267 of 1,333
     - the same
   * - record (runs/signoff.csv)
     - renewed
     - 22 of 22 within 2%
     - renewed
     - 23 of 23 within 2%

Flat timing (``make flat-timing``) met every mode: setup at SS +20.3, +20.7
and +5,457.6 ps, hold at FF +11.7, +12.4 and +13.8 ps. The own checks gave
the figures of release 1.0: 103 chains shift and capture with no wrong bit,
MBIST over all 44 macros in 2,853 cycles with each planted stuck bit seen
only at its macro, worst SRAM path 435.9 ps, SLVT 0.73% and 7.76%,
channels 9.984, 7.970 and 9.856 um, drop shares 2.096% of 3%.

The planted faults each turned their check from pass to fail on a copy of
this build: ``scan_shift_from_scan_en`` (``eca_slice: FAIL``),
``sram_uncertainty`` (``paths below 30.0 ps: FAIL``),
``top_scan_shift_from_scan_en``, ``mbist_stuck_accumulator_data``,
``slvt_everywhere``, ``north_pair_up`` and ``heavy_top_wires`` (``misses
by``). ``checks-fail-unplanted`` showed the capture check and ``ir-share``
failing on their broken inputs.

Not run or not judged: a release run cannot renew the record, so
``runs/signoff.csv`` stays that of release 1.0 and matched. The DRC deck
ran on the windows drawn by the command, as in every run. The lock check
passed, since the clone stood beside the locked limits.
