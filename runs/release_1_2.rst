Release 1.2 run: the slice by its own bench, the ECO against what it keeps
========================================================================

Release 1.1 and the ECO of release 1.2 ended with two failing checks. At a
release the slice's mutants were counted by the top-level bench alone,
which catches 24 of 30, and the ECO's equivalence check compared the ECO
with a fresh synthesis of the whole patched top. Both causes lay outside
the design, and both were changed at their cause. The RTL, ``flow/`` and
``constraints/`` are those of release 1.1.

The slice's own bench
---------------------

``eca_slice_tb`` is now the bench of ``designs/eca_slice.json``, and the
slice's ``[[extra_bench]]`` is gone. It drives the slice's pins as the top
does and checks them against the top bench's scoreboard, in twelve runs
of about 3 s together (``doc/verification.rst``, Slice bench). By this
bench alone:

.. list-table::
   :header-rows: 1

   * - figure
     - top-level bench (release 1.1, R11)
     - slice bench
   * - mutants, all modules (bar 26 of 30)
     - 24
     - 27
   * - mutants, control logic (bar 14 of 20)
     - 14
     - 16
   * - coverage, lines / branches
     - 99.1% / 98.6%
     - 99.1% / 98.6%
   * - slice power, TT, from the workload run
     - 113.8 mW
     - 114.02 mW

The workload run gives each slice what the top's workload gives it, one
beat per cycle at four local fragments with the write-back draining, over
9,532 ns. The seven survivors are the same mutants that the top-level
bench left in the slice, less the four that only the slice's pins reach
(the registered enable of hold buffer bank 1, the two memory-test faults,
and the write compare of accumulator 4). Each was traced to the slice's
ports, and ``doc/verification.rst`` gives the reason that none of them
changes a port value. The bench found one disagreement between the
documents: a fold's finish waits while the slice decides a first beat in
every cycle, so behind a run of one-beat packets it can follow the fold's
last write. The interface document (Ordering) now says so.

The slice's bench figures and power changed, and with the power that of
both tops. They were written to ``runs/signoff.csv`` by ``--record`` runs
on the release 1.1 layouts before this release run, since a release run
compares with the record and can't write it. After the release run the
same ``--record`` runs on its own build (the slice's bench and power, both
tops' power, the ECO's cell count) left the file unchanged.

The ECO's equivalence
---------------------

Sign-off's ``equiv`` holds ``files.synth`` to the final netlist. For the
ECO that was a fresh synthesis of the whole patched top, which built the
MBIST sequencer differently from release 1.1, while the ECO keeps the
release's gates there::

    FAIL  equiv   u_mbist_ctrl.failures[2] and [3] undecided

The netlist that the ECO is held to now keeps release 1.1's synthesized
gates wherever the patch changes nothing. ``make eco-netlist`` finds the
changed cones by function (``eco/cones.py``, as the layout stage does)
and copies them from the patched synthesis into the release's synthesized
netlist, then sweeps the gates left without loads (``eco/netlist_patch.py``):
896 cells added, 80 of them registers, 269 removed, 27,288 cells.

The completion unit synthesized alone with the release's script was tried
first, to be put in place of the release's unit. Synthesis of the whole
top had moved logic across that unit's boundary: the release's unit has no
ports for bits 40 to 55 and 60 to 63 of ``bad_record``, which the unit
synthesized alone reads, and an input ``_port0_`` that the RTL does not
have. The splice stopped on the first such bit, and the cone copy took
its place.

.. list-table::
   :header-rows: 1

   * - proof
     - before (R11 build)
     - after
   * - sign-off ``equiv``: ECO netlist against ``files.synth``
     - FAIL, two registers undecided
     - PASS
   * - sign-off ``rtl``: ECO netlist against the patched RTL
     - PASS
     - PASS (11 of 34,441 points on 20,000 random cycles, the MBIST
       failure counts, as before)
   * - equivalence checker: ECO netlist against ``files.synth``,
       register by register (``make eco-equiv-synth``)
     - EQUIVALENT (against the fresh synthesis)
     - EQUIVALENT (in the release run)
   * - equivalence checker: ``files.synth`` against the patched RTL
       (``make eco-equiv``)
     - INCONCLUSIVE (fresh synthesis, with its stages as hints)
     - INCONCLUSIVE, budget used up at 1,999 s on the release 1.1
       build, and at 2,097 s by ``make eco-equiv`` on the release run's
       build (exit 2, so the target fails)

The last proof names the reset (``rst_n`` low for 20 cycles), since
without it the checker stops at once and asks for it, and has no hints,
since the synthesis stages that serve as hints belong to the fresh
synthesis. Its report names 386 differing points with no trace
and suspects in ``u_mem_stage``, which the ECO does not touch. The same job
on release 1.1's own synthesized netlist against release 1.1's RTL ends
the same way, budget used up at 2,029 s, with the same 386 points and the
same suspects. The checker can't decide the top as a whole, with or
without the ECO, so ``make signoff`` runs ``eco-equiv-synth`` and not
``eco-equiv``, and sign-off's ``rtl`` check stands for the proof against
the RTL.

The ECO's DRC windows
---------------------

The sign-off command's DRC on ASAP7 runs the deck on a draw of 267 of the
top's 1,333 windows (31 columns of 9.98 um by 43 rows of 9.80 um).
``eco/drc_windows.py`` places each window of a run by the middle of its
clipped routing metals and counts the ECO's 902 added and 301 removed
cells in them. Those cells lie in 26 windows of the spine.

.. list-table::
   :header-rows: 1

   * - draw
     - windows with changed cells
     - changed cells held
     - windows not drawn
     - DRC
   * - default (the release run)
     - 21 of 26
     - 1,152 of 1,203
     - (14, 30), (14, 34), (15, 29), (15, 34), (16, 35)
     - PASS, 0 markers, in the release run
   * - ``--seed 1``
     - 23 of 26
     - 1,200 of 1,203
     - (14, 30), (15, 29), (16, 34)
     - PASS, 0 markers, 4,091 s at ``-j 2``
   * - ``--seed 2``
     - 25 of 26
     - 1,202 of 1,203
     - (16, 34)
     - PASS, 0 markers, 2,801 s at ``-j 3``

The seeded runs were ``signoff run --only drc --seed N`` on the ECO of the
release 1.1 build, whose layouts this release run repeats. Window (16, 34),
the one that seed 2 leaves out, holds one added cell and is in the default
draw, so the three draws together cover every window with a changed cell.

The release run
---------------

``make signoff SIGNOFF_RELEASE=1`` ran from a clean clone at commit
c45034a with ``build/`` empty, in 104 minutes, and ``make handoff``
followed in 37 s. The final DEF, netlist and SPEF of the slice, the top
and the ECO, and the top's synthesized netlist, equal those of the release
1.1 build byte for byte.

::

    SIGNOFF PASS eca_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS eca_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS eca_top-eco: 32 passed; not applicable: antenna, rebuilt
    signoff step flat_timing: exit 0
    signoff step checks: exit 0
    signoff step checks_fail: exit 0
    signoff step eco_flat_timing: exit 0
    signoff step eco_checks: exit 0
    manifest build/handoff/manifest.csv: 34 files listed, 0 faults
    manifest build/handoff-eco/manifest.csv: 34 files listed, 0 faults

Every planted fault was caught: 2 of 2 at the slice, 5 of 5 at the top and
10 of 10 at the top with the ECO (its four own checks and six faults in the
counts), and ``make checks-fail-unplanted`` saw the capture check and
``ir-share`` fail on their broken inputs. Antenna is not applicable on
ASAP7, whose kit has no antenna rules, and rebuilt has no entries.

.. list-table:: Setup and hold WNS in ps, every mode (func / mbist / shift)
   :header-rows: 1

   * - configuration
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``eca_slice``
     - +62.0 / +62.1 / +5,012.0
     - +213.1 / +217.1 / +5,163.1
     - +293.4 / +298.6 / +5,243.5
     - +16.8
     - +7.7
     - +2.2
   * - ``eca_top``
     - +51.3 / +51.3 / +5,451.3
     - +164.1 / +164.1 / +5,607.3
     - +215.8 / +215.8 / +5,685.1
     - +30.0
     - +21.5
     - +13.7
   * - ``eca_top-eco``
     - +50.0 / +50.0 / +5,450.0
     - +162.4 / +162.4 / +5,605.5
     - +215.4 / +215.4 / +5,684.6
     - +30.0
     - +21.5
     - +13.7
   * - flat, ``eca_top``
     - +20.3 / +20.7 / +5,457.6
     -
     - +190.5 / +191.3 / +5,678.5
     - +13.9 / +14.3 / +16.2
     -
     - +11.7 / +12.4 / +13.8
   * - flat, ``eca_top-eco``
     - +20.4 / +20.7 / +5,457.7
     -
     - +190.6 / +191.2 / +5,678.7
     - +13.9 / +14.3 / +16.3
     -
     - +11.7 / +12.4 / +13.9

Hold is the same in every mode at each level. TNS is 0 everywhere.

.. list-table:: Release 1.1 (R11) and release 1.2 (R12)
   :header-rows: 1

   * - figure
     - R11
     - R12
   * - verdicts
     - slice FAIL (mutants), top FAIL (levels); ECO on the R11 build FAIL
       (levels, equiv, record)
     - PASS at all three
   * - slice mutants, counting bench
     - 24/30, 14/20, top-level bench
     - 27/30, 16/20, slice bench
   * - slice coverage, lines / branches
     - 99.1% / 98.6%
     - 99.1% / 98.6%
   * - slice power (TT), from
     - 113.8 mW, top's workload
     - 114.0 mW, the slice's workload
   * - top power (TT), slices included
     - 475.1 mW
     - 476.1 mW
   * - IR drop, slice / top VDD / top VSS
     - 0.532% / 1.552% / 1.564%
     - 0.532% / 1.555% / 1.567%
   * - drop shares (``ir-share``)
     - 2.096% of 3%
     - 2.099% of 3%
   * - top mutants, coverage
     - 27/30, 18/20; 99.1% / 98.7%
     - the same
   * - ECO mutants, coverage
     - 27/30, 18/20; 99.1% / 98.7%
     - the same
   * - ECO ``equiv``
     - FAIL, two registers undecided
     - PASS, against the kept netlist of 27,288 cells
   * - DRC, slice / top / ECO
     - 0 on 56 of 280 / 267 of 1,333 / 267 of 1,333 windows
     - the same draws, 0 markers
   * - timing, flat timing, own checks
     - as in the tables of ``release_1_1.rst``
     - the same figures, and on the ECO as above

Not run or not judged here: the equivalence checker's proof of either top
against its RTL, which ends without an answer (above); the Murphi models
(``make model``), whose inputs did not change; the slice bench at more
seeds than its twelve runs, except the sweep of seeds 1 to 8 made while it
was written.
