ECO of release 1.2: rejection counts in the top
===============================================

Release 1.2 adds the five rejection counts to the completion unit. The RTL
change is the patch in ``eco/rtl.patch``, and the layout change is the ECO
stage of ``eco/stage.mk`` on the routed top of release 1.1
(``build/layout/eca_top/10_final.odb``), which ``make`` still builds
unchanged from ``rtl/`` and ``flow/``. ``make eco-final`` writes the ECO's
database, DEF, netlist, parasitics, GDS and picture under
``build/eco/layout``.

Stage
-----

The patched top is synthesized with the release's script and settings
(``make eco-synth``). ``eco/cones.py`` compares the data pins of every
register, the output ports and the slice inputs of that netlist with the
release's synthesized netlist. Cones of equal structure are equal, those
that random values at the leaves tell apart have changed, and the rest go
to an SMT solver, because a 16-bit index decode is almost never hit by
random values. Of 4,889 end points whose structure differs, 153 have
changed: 36 ``cpl_data`` bits and 117 bits of the completion queue. The
80 count flops are new.

The stage copies the new cones into the release's routed database down to
register outputs, ports and slice pins, and stops early at the 155 nets
whose cone the routed netlist still holds. Logic that then drives nothing
is removed. The new cells are placed at the mean of the pins that they
join and legalized with every cell of the release locked. Each new flop
becomes its scan twin, joins the clock at the nearest leaf of its root
(at most four new sinks a leaf), and is stitched into the nearest scan
chain that has room, just ahead of its neighbour. Setup and hold are then
repaired with every cell and untouched net of the release held by
dont_touch, and the nets whose pins changed are routed again.

.. list-table:: Changes written by the stage (``summary.txt``, ``changes.txt``)
   :header-rows: 1

   * - item
     - count
   * - cells added
     - 902 (80 flops, 815 cone gates, 6 hold buffers, 1 rebuilt gate)
   * - cells removed
     - 301
   * - cells resized
     - 0
   * - nets rerouted by the stage
     - 1,540, of which 21 clock leaves

Three faults of the first runs were mended in the stage. A chain took 603
flops until the search for a chain with room covered every scan flop. The
clock leaves that gained a flop kept their old wires until every net with
a new pin was routed again. New flops were named with plain brackets, so
the DEF and the netlist named them differently and sign-off's extraction
left 262 nets around them without parasitics.

Timing
------

.. list-table:: Slack in ps at sign-off, release 1.1 and the ECO (``build/so_eco_layout``)
   :header-rows: 1

   * - mode, corner
     - setup, 1.1
     - setup, ECO
     - hold, 1.1
     - hold, ECO
   * - ``func`` SS
     - 51.3
     - 50.0
     - 30.0
     - 30.0
   * - ``func`` FF
     - 215.8
     - 215.4
     - 13.7
     - 13.7
   * - ``mbist`` SS
     - 51.3
     - 50.0
     - 30.0
     - 30.0
   * - ``mbist`` FF
     - 215.8
     - 215.4
     - 13.7
     - 13.7
   * - ``shift`` SS
     - 5,451.3
     - 5,450.0
     - 30.0
     - 30.0
   * - ``shift`` FF
     - 5,685.1
     - 5,684.6
     - 13.7
     - 13.7

The copied cones came out slow: on placement parasitics the stage read
-115.6 ps at SS after the patch, on 69 end points. Repair on the new paths
sized and swapped 527 of the new cells and brought it to +12.0 ps, and the
routed ECO reads +43.6 ps in the stage's own report against the release's
+42.7 ps. The clock skew stays at 22.2 ps, and the clock slew at TT rises
from 40.2 to 45.3 ps with the new sinks.

Checks
------

::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 80 changes
            note: placement: frozen.except allows 301 changes
    PASS  placement    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       15 of 15 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 267 of the die's 1333 windows; --seed draws others

Sign-off's frozen check counts 902 cells added, 301 removed, 0 resized,
0 moved and 2,246 nets rerouted, since the router also moves wires next to
the new ones. It accepts in ``except`` only the cells that a kept item
finds changed, which are the added flops and the removed cells, so the
added gates are counted in its figures and not listed. The goals on die
area and moved cells pass. The DRC run (``build/so_eco_drc``) draws a
fifth of the windows, as for the release, and whether the draw covers the
new cells in the spine was not checked. The four bench goals of the top's limits fail
in these runs, which leave out the function checks that measure them.

The ECO's final netlist is proved equal to the patched top's synthesized
netlist, register by register (``make eco-equiv-synth``). The proof
against the patched RTL (``make eco-equiv``) ended without an answer
after 7 minutes (exit 2), with no relation found between the registers;
the checker asks for the reset to be named, which the job of the release
rules does not do.
``make eco-check`` passes on the ECO's DEF, with 19 chains of 561 to 600
flops.

Run on the release 1.1 build
----------------------------

.. image:: eca_top_eco.png
   :width: 300
   :alt: routed top with the ECO; the count logic lies in the spine beside the completion unit

The picture shows release 1.2's top with the ECO. The ECO stage left the
main line with release 2.0, whose RTL holds the counts
(``doc/releases.rst``).

The ECO was then applied to the build of the release 1.1 run (commit
9f2408a, from a clean clone) at commit 5114966: ``make eco-final
eco-handoff``, ``signoff run signoff/eca_top_eco.toml --release``, ``make
eco-flat-timing`` and ``make -k eco-checks eco-equiv-synth``. The stage
wrote the same summary as above (902 added, 301 removed, 0 resized, 1,540
nets), and no stage of release 1.1 ran again.

::

    SIGNOFF FAIL eca_top-eco (not signed off): 29 passed; failed: equiv, levels, record; not applicable: antenna, rebuilt
    ERROR equiv   error registers: 2 of 10748 registers' next states are undecided: u_mbist_ctrl.failures[2], u_mbist_ctrl.failures[3]
    FAIL  levels  fail eca_slice: build/signoff/eca_slice/report.json says FAIL
    ERROR record  error run: runs/signoff.csv has no row for eca_top-eco: run once with --record, and commit it
    PASS  faults  5 of 5 items passed
    eco flat exit 0; eco checks exit 0

Every other check passed: frozen (0 changes to ports, clock tree,
placement, pins, pin order and outline beyond the 80 added flops and 301
removed cells), rtl against the patched RTL, bench (the runs took 80 s),
gatesim, coverage (99.1% lines, 98.7% branches), mutants (27 of 30, 18 of
20; the draw holds no mutant in the new logic), slack, clocks, LVS, IR
(1.564%), DRC (0 markers on 267 of 1,333 windows) and the goals
(``eco_changed_cells`` 1,203, die area and no moved cell). Levels follows
the slice's run. The record had no row for the new configuration, and a
whole run with ``--record`` on the same build (``build/so_eco_record``,
without the release bars) then wrote its 34 figures to
``runs/signoff.csv``; that run failed on the same equiv and levels items
and passed the rest. The equiv
check's two undecided registers belong to the MBIST sequencer, which the
ECO leaves as release 1.1 synthesized it while the patched top's synthesis
built its failure count otherwise. A ``patience`` of 4 left them
undecided, and a reference netlist of the release's gates with the
patched completion unit put in by cell name failed on 1,091 registers,
since net names across the unit's boundary do not match between the two
netlists, so it was dropped. The equivalence checker proves the ECO's
netlist equal to the patched top's synthesized netlist; against the
patched RTL the checker ended without an answer (as it does for the
release top against its RTL), also with the reset named for 20 cycles
(budget of 2,411 s used up).

Six faults in the counts, planted in the patched RTL copy by
``tests/faults/eco_counts.sh`` and run as ``[[fault]]`` entries on a copy
of the configuration without ``release = true`` (``--only faults``), were
each caught by the bench: a count that wraps, a read's clear that wins
over a record of its cycle, a read that does not clear, bad register
records counted as duplicates, a count that reset leaves unset, and the
stale count read from the beyond-window register.

.. list-table:: Own checks on the ECO (``make eco-checks``)
   :header-rows: 1

   * - check
     - result
   * - scan, top
     - 103 chains of 561 to 600 flops, 7,509 bits compared, 0 wrong;
       capture 5,864 of 10,746 flops, 0 wrong
   * - MBIST
     - 44 macros in 2,853 cycles; each planted bit seen only at its macro
   * - SLVT
     - top 7.98% (3,469 of 43,456 cells)
   * - floor geometry
     - channels 9.984, 7.970 and 9.856 um
   * - drop shares
     - slice 0.532%, top 1.564%, 2.096% of 3%
   * - flat timing
     - setup at SS +20.4 / +20.7 / +5,457.7 ps, hold at FF +11.7 / +12.4
       / +13.9 ps
