Own checks
==========

The sign-off command judges each level against its limits. A few targets
of the specification and the floorplan lie outside what it checks, and the
project checks them itself. Each check is a make target in ``checks.mk``
with its script in ``scripts/``. It writes to ``build/checks/`` and exits
non-zero when its target is missed or when a file, a report section or a
line cannot be read. ``make checks`` runs all six, and ``make signoff``
runs ``make checks`` last.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - limit
   * - ``scan-sim``
     - final netlist and chain report of each level, the kit's cell
       models and Liberty, the macro models
     - every ``scan_out`` bit as expected after the shift and after one
       capture, slice scan ports straight and in order at the top
   * - ``mbist-sim``
     - final netlists of both levels, the kit's cell models, the macro
       models
     - all 44 macros done without a fail within 4,000 cycles, and a
       planted stuck bit reported by its own macro alone
   * - ``sram-slack``
     - final database, extracted parasitics and constraints of the slice
     - setup slack of every SRAM path at least 30 ps (``func``, SS)
   * - ``slvt-share``
     - final netlist of each level
     - at most 25% SLVT cells in each level
   * - ``floor-geometry``
     - the top's DEF, the slice's LEF view
     - edge channels 10 um, middle channel 8 um, slice 2:3, die 3:4
   * - ``ir-share``
     - sign-off's ``report.json`` of each level, the limits files
     - slice 1%, top 2%, both together 3%

The slice is read from ``build/layout/eca_slice``. The top is read from
its final layout in ``build/layout/eca_top`` once ``final.v`` and
``final.def`` exist, and from its placement before that. Every input is a
make variable (``CHECK_SLICE_NETLIST``, ``CHECK_TOP_NETLIST``,
``CHECK_TOP_DEF``, ``SRAM_DB``, ``SRAM_SPEF``, ``SRAM_SDC``,
``IR_REPORT_eca_slice``, ``IR_REPORT_eca_top`` and others in
``checks.mk``), so a check can be pointed at another file.

Scan shift
----------

``scripts/scan_sim.py`` builds a testbench around the level's netlist and
runs it in Verilator with the kit's cell models and the macros' own
models. ``scan_en`` is held at 1 and ``rst_n`` at 1, every other input at
0, and ``clk`` runs at 10 ns. A random pattern is shifted into all chains
at once for the longest chain plus 64 cycles, and every ``scan_out`` bit
is recorded after each rising edge.

``SDFH`` flops have only an inverted output, so the data inverts at every
flop. After edge ``e``, ``scan_out[k]`` of a chain of ``L`` flops must
show the bit shifted in at edge ``e - L + 1``, inverted when ``L`` is odd.
``L`` is taken from the level's ``scan_chains.rpt``, so the check also
holds the report to the netlist. Every bit from edge ``L`` on is compared,
and a single wrong bit fails the check. The flops start from random
values.

The simulation uses copies of the kit's models made in the build folder,
one for each threshold voltage. In these copies the kit's flop primitive
is replaced by a register written on the clock edge with a non-blocking
assignment, because Verilator evaluates the primitive as blocking logic
and a chain then passes a bit through several flops in one edge. Clock
gates keep the kit's model.

At the top, the slices take part as a model of their chains alone, with
the lengths from the slice's chain report, since the slice's own netlist
is simulated at its own level. Before simulating, the check traces each
slice instance's ``scan_in[j]`` and ``scan_out[j]`` through buffers to
the top's ports. Instance ``u_sliceN`` must reach ports ``T + CN + j``,
where ``T`` is the number of the top's own chains and ``C`` the slice's (20 and 26 in release 2.0), with no inversion.
Since all four instances are the one hardened block, this gives all of
them the same chain order at the top's ports.

After the shift, ``scan_en`` drops for one edge and the chains are
shifted out again. The expected capture comes from the netlist's logic
cones (``scripts/capture_cones.py``): the flops' states follow from the
pattern and from the chain order, which is traced through the netlist with
its inverters, and each scan flop's D is evaluated in three-valued logic
from the cells' functions in the kit's Liberty. The ports are held as in
the shift with ``scan_en`` low, macro and slice outputs are unknown, the
reset synchronizer is settled over a few cycles, and a clock gate whose
enable is known 0 holds its flops. Every flop with a known value must show
it at ``scan_out`` after the number of shifts that its position gives,
inverted once for each flop it passes. The check fails when no compared
flop captures a value other than the one shifted in. At the top, the
slice model holds its chains in the capture cycle, so only the top's own
chains are compared there.

In R22 the slice took about four and a half minutes and the top about two
and a half, almost all of it for the Verilator build.

MBIST
-----

``scripts/mbist_sim.py`` runs the bench ``tb/eca_mbist_gl_tb.sv`` in the
simulator on the top's final netlist with the slice's final netlist, the
kit's cell models and the macros' own models, from an unknown state. The
bench resets the engine, sends ``MBIST_START`` with the mask of all 44
macros, checks the start packet's record against the limit of 4,000
cycles and reads ``MBIST_RESULT`` of every macro. The check runs three
times: with no fault, with bit 17 of word 69 stuck at 1 in accumulator
macro 5 of ``u_slice2`` (macro 30), and with bit 3 of word 167 stuck at 1
in the window macro of ``u_slice1`` (macro 11). The fault is planted in a
copy of the macro's model and acts only in the instance whose hierarchical
name ends in the given path. A planted macro must read done, fail and the
planted word, every other macro done without a fail, and the start record
must count exactly the planted macros. A fourth run ties one bit of
``u_slice2``'s ``bist_select`` low in a copy of the top's netlist, so the
collar of hold buffer bank 1 in that slice (macro 24) never starts: it
must read not done, and the start record must count it as failed. The
macros and words are make variables (``MBIST_STUCK_ACCUMULATOR``,
``MBIST_STUCK_WINDOW``, ``MBIST_NEVER_START``). A run takes about 3 s.

SRAM paths
----------

``scripts/sram_slack.tcl`` runs in the router's timer on the slice's
``10_final.odb`` with ``final.spef``, the SS Liberty and the constraints
of mode ``func``, with propagated clocks as in the views. It times the
worst path to every data input of each macro and the worst path through
every macro output to the read data registers. Clock pins are left out.
A macro input without a timed path must be driven by a tie cell (the
accumulators' write mask), and any other input without one fails the
check. The report lists the 20 worst paths and fails when any path has
less than 30 ps of setup slack, counted after the 30 ps setup
uncertainty.

SLVT share
----------

``scripts/slvt_share.py`` counts the kit cells with a function in the
final netlist of each level by threshold voltage. Taps, fillers and decaps
are left out, and so are the macros and, in the top, the slices, which
count at their own level. The share is the number of SLVT cells over all
counted cells, at most 25% in each level.

Floorplan geometry
------------------

``scripts/check_geometry.py`` reads the die and the four slice instances
from the top's DEF and the slice's size from its LEF view. It reuses the
readers of ``scripts/check_floorplan.py``, which already holds the die and
the slice places to the floorplan's own plan. This check holds that plan
to the specification.

.. list-table::
   :header-rows: 1

   * - item
     - measured between
     - planned
     - limit
   * - south channel
     - die edge and the southern pair
     - 10 um
     - at most 10.27 um
   * - middle channel
     - the two pairs
     - 8 um
     - at most 8.27 um
   * - north channel
     - the northern pair and the die edge
     - 10 um
     - at most 10.27 um
   * - slice
     - width over height
     - 2:3
     - within 3%
   * - die
     - width over height
     - 3:4
     - within 3%

A channel may exceed its planned width by one row (0.27 um), because the
slices' y is rounded up to the M6 pitch and the die height to whole rows.
Both slices of a pair must stand at the same y. The die ratio follows from
the slices, the spine and the channels, so it is held loosely.

Static drop shares
------------------

``scripts/ir_share.py`` reads ``ir_drop_pct`` of the ``ir`` check from
sign-off's ``report.json`` of each level, by default in
``build/signoff/NAME``, and each level's share from ``ir_drop_pct`` in
``signoff/NAME.limits.toml``. It fails when a report is missing, holds no
``ir`` check or no figure, when a level is over its share, and when the
two levels add up to more than the 3% of the whole chip. The sign-off
command holds each level to its own share already. The sum of the levels
is this check's own.

The top's drop counts the four slices at the power of the slice's own
run, set on each slice instance and so drawn at its M6 supply pins, but
only where the slice's run has judged the slice GDS. Where no such run
exists, sign-off counts the slices at 0 mW and the top's figure leaves
their current out (0.37% in place of 1.51% on the top of the first whole
sign-off). The check therefore fails a report whose levels check did not
pass unless its power check says, for each hardened block, that the
block counts with the power of its own run.

Clock arrivals
--------------

``make clock-arrivals`` tabulates the clock arrival at every sink of each
final level. It has no limit and is not part of ``make checks``.
``scripts/clock_arrivals.tcl`` runs in the router's timer on the level's
``10_final.odb`` with ``final.spef`` at SS, in mode ``func`` with
propagated clocks and without derates, so that an arrival is the tree's
own delay. The sinks are the registers' clock pins and the macros' clock
pins, and at the top also the slices' ``clk`` pins. For each sink,
``build/checks/clock_arrivals/LEVEL.csv`` gives the arrival, the place,
the leaf buffer that drives it and whether a clock gate lies on its way.
``scripts/clock_groups.py`` sums the table up in ``LEVEL.txt`` by group
(each unit, with its gated sinks apart, the apply queue, the memory macros
and the slices' pins) and lists the five earliest and the five latest
sinks. The first line gives the range, mean and spread of every sink but
the slices' pins. The target fails when no sink is found, a sink has no
clock driver or the summary finds no sink. Pointed at a build without
layouts it stopped on the missing database, and the summary of an empty
table exited 1.

On the final layouts of R22 the slice's 14,308 sinks arrive at 245.2 to
273.2 ps, 260.0 ps on average, a spread of 28.0 ps. The top's own 10,690
registers arrive at 453.6 to 469.3 ps, 460.4 ps on average, a spread of
15.8 ps, and its tree reaches the slices' pins at 179.0 to 181.0 ps.

Failure demonstrations
----------------------

Each check is shown failing once on a bad input, on the build that it
judges. Eight of them are planted as faults of the sign-off configurations
(``[[fault]]`` with ``release = true``), so every run of ``signoff run
--release`` copies the project and its build, damages one input with a
script in ``tests/faults/``, and requires the check's make target to pass
on a clean copy and to fail on the damaged one with the line given. The
checks over both levels are planted in the top's configuration, whose run
comes after both levels are built. ``flat-timing-check`` is the flat timing
of ``make flat-timing`` without the layout stages ahead of it, so that a
copy of the build is timed as it stands.

.. list-table::
   :header-rows: 1

   * - fault
     - configuration, target
     - damaged input
     - expected line
   * - ``scan_shift_from_scan_en``
     - slice, ``scan-sim-slice``
     - the first scan flop of the slice's ``final.v`` takes ``scan_en`` on
       its SI pin
     - ``eca_slice: FAIL``
   * - ``sram_uncertainty``
     - slice, ``sram-slack``
     - the slice's constraints with a setup uncertainty of 1000 ps
     - ``paths below 30.0 ps: FAIL``
   * - ``top_scan_shift_from_scan_en``
     - top, ``scan-sim-top``
     - the same in the top's ``final.v``
     - ``eca_top: FAIL``
   * - ``mbist_stuck_accumulator_data``
     - top, ``mbist-sim``
     - write data bit 63 of accumulator macro 5 tied low in the slice's
       ``final.v``, so that macro fails in all four slices
     - ``MBIST FAIL``
   * - ``mbist_collar_never_starts``
     - top, ``mbist-sim``
     - bit 2 of ``u_slice2``'s ``bist_select`` tied low in the top's
       ``final.v``, so that collar never starts and reads not done
     - ``MBIST FAIL``
   * - ``slvt_everywhere``
     - top, ``slvt-share``
     - every cell of the slice's ``final.v`` turned to SLVT
     - ``slvt share: FAIL``
   * - ``north_pair_up``
     - top, ``floor-geometry``
     - the top's DEF with ``u_slice0`` and ``u_slice1`` 2 um further north
     - ``floor geometry: FAIL``
   * - ``heavy_top_wires``
     - top, ``flat-timing-check``
     - every wire capacitance of the top's SPEF twenty times too large
     - ``misses by``

Two checks can't be planted so. The capture half of ``scan-sim`` is shown
failing by a broken copy of the kit's cell models, which lie outside the
project, and ``ir-share`` reads the sign-off reports of the very run that
would plant it. ``make checks-fail-unplanted`` runs those two
demonstrations (``scan-capture-fail`` and ``ir-share-fail``), and ``make
signoff SIGNOFF_RELEASE=1`` runs it after the checks, on the same build.
``make checks-fail`` still runs every demonstration on broken copies in
``build/checks/bad/``.

.. list-table::
   :header-rows: 1

   * - target
     - broken input
   * - ``scan-capture-fail``
     - the kit's ``AND2x2`` model turned into an OR, which no shift path
       passes, so only captured values go wrong
   * - ``ir-share-fail``
     - reports with a slice drop of 1.4% and a top drop of 1.7%

Bench faults
------------

The configurations also plant faults in the RTL that the bench must fail
on (``fails = "bench"``): six in the rejection counts (``counts_*``,
``tests/faults/counts.sh``), a collar that never starts
(``collar_never_starts``), and one for each assertion that stands for a
rule the ports can't show (``tests/faults/assertions.sh``): the fold
pass's wait bound cut to 2 cycles, at both levels, a malformed record
counted as a duplicate, and a count that steps during the initialisation
walk.

The own slot wait that leaves out D2's operation while the apply queue is
empty (``own_slot_d2``, ``tests/faults/own_slot_d2.sh``) puts back the
RTL's state before its correction, and both benches must fail the
``ordering`` run. With it, a fold lane that also takes A0 while a finish
waits (``finish_ignored``, ``tests/faults/finish_ignored.sh``) changes no
port value, so at both levels its command is the wrapper bench's
``design_review`` run (``scripts/run_probes.sh`` with the level and the
test), which must print that a fold pass went ``ahead of its stripe's
operation waiting in D2``.

Results
-------

.. list-table:: Own checks on release 2.3's layouts (make checks inside the release run R26)
   :header-rows: 1

   * - target
     - result
     - figures
   * - ``scan-sim``, slice
     - pass
     - 26 chains of 549 to 550 flops, 1,691 bits compared, none wrong;
       capture 10,268 of 14,299 flops compared, 2,026 of them with a new
       value, none wrong
   * - ``scan-sim``, top
     - pass
     - 124 chains of 534 to 550 flops, 8,373 bits compared, none wrong,
       slices on ports 20 to 123 straight and in order; capture 5,615 of
       10,691 flops compared, 1,697 with a new value, none wrong
   * - ``mbist-sim``
     - pass
     - 44 macros done without a fail in 2,859 cycles; each planted bit
       read as the fail of macro 30 (word 69) or 11 (word 167) alone; the
       collar of macro 24 kept from starting read not done and counted as
       failed
   * - ``sram-slack``
     - pass
     - worst 418.2 ps, none below 30 ps
   * - ``slvt-share``
     - pass
     - slice 1.35% (751 of 55,476 cells), top 6.89% (2,766 of 40,146)
   * - ``floor-geometry``
     - pass
     - channels 9.984, 7.954 and 9.872 um, slice 2:3 exactly, die
       0.7321 (2.38% under 3:4)
   * - ``ir-share``
     - pass
     - slice 0.508% and top 1.303%, which add to 1.811% of 3%

Planted faults of R26: 5 of 5 at the slice and 18 of 18 at the top turned
their check or the bench from pass to fail. ``make checks-fail-unplanted``
in R26 showed the capture check failing on the broken cell model (889 of
the slice's 10,268 compared bits wrong) and the drop shares failing on
both broken inputs (a slice over its share with the levels over 3%, and a
top whose power leaves its slices out).
