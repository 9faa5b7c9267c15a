Test results
============

Feodosia-ECA is tested after manufacture by MBIST over its 44 SRAM macros
and by scan over 124 chains, 20 of the top's own and 26 for each slice.
Both are run here on the final netlists of both levels, as routed, with
the kit's cell models and the macros' own models. The figures below come
from the own checks (**M**, ``make checks``) of release 2.3's release run
R26 (``make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=10`` at commit 630f562
from a clean clone, with the RTL of commit 7ced18c).

MBIST
-----

The bench ``tb/eca_mbist_gl_tb.sv`` resets the top, waits for the end of
the initialisation walk, sends one ``MBIST_START`` packet with all 44 bits
of the mask set and then reads ``MBIST_RESULT`` of every macro. It checks
the start packet's record (status applied, failure count), the cycles from
the start packet's handshake to its record against the limit of 4,000,
and for every macro the done bit, the fail bit and, for a failing macro,
the first failing word. The slices run in parallel, so every macro shares
the run's cycle count. In release 2.2's gate-level run ``in_ready`` rose 267 cycles after ``rst_n`` was
released.

.. list-table:: All 44 macros, no fault planted (M)
   :header-rows: 1

   * - local macro
     - master
     - macro numbers
     - result
     - cycles
   * - 0, window
     - ``fakeram_256x64``
     - 0, 11, 22, 33
     - done, no fail
     - 2,859
   * - 1 and 2, hold buffer banks
     - ``fakeram_256x128``
     - 1, 2, 12, 13, 23, 24, 34, 35
     - done, no fail
     - 2,859
   * - 3 to 10, accumulators
     - ``fakeregfile_128x64``
     - 3 to 10, 14 to 21, 25 to 32, 36 to 43
     - done, no fail
     - 2,859

A stuck bit is planted in a copy of the macro's model, in the one
instance that its hierarchical name selects: the bit reads as 1 whatever
was written. Each planted fault shows in its own macro's result and in
the failure count of the start record, and in no other macro. A third
run ties bit 2 of ``u_slice2``'s ``bist_select`` low in a copy of the
top's final netlist, so the collar of that slice's hold buffer bank 1
never starts.

.. list-table:: Planted faults (M)
   :header-rows: 1

   * - fault
     - macro
     - readout
     - failure count
     - cycles
   * - bit 17 of word 69 stuck at 1, accumulator 5 of ``u_slice2``
     - 30
     - done, fail, first failing word 69; 43 others done, no fail
     - 1
     - 2,859
   * - bit 3 of word 167 stuck at 1, window of ``u_slice1``
     - 11
     - done, fail, first failing word 167; 43 others done, no fail
     - 1
     - 2,859
   * - collar of hold buffer bank 1 of ``u_slice2`` never started
     - 24
     - not done, no fail; 43 others done, no fail
     - 1
     - 2,859

The done and fail bits come from each macro's collar, through the slices'
``bist_done`` and ``bist_failed`` pins. A collar that never started keeps
its done bit low, and the start record counts its macro as failed, as the
third run shows.

Scan
----

``make scan-sim`` shifts a random pattern into every chain at once with
``scan_en`` high and the clock at 10 ns for the longest chain plus 64
cycles, lowers ``scan_en`` for one edge, and shifts out again for the
longest chain. During the first shift every ``scan_out`` bit is compared
with the pattern, inverted once for each flop of the chain. At the top the
slices take part as a model of their chains, and every slice scan port
must reach its top port through buffers alone, in order.

The capture is checked against the netlist's logic cones. The flops'
states before the edge follow from the pattern and the chain order, which
is traced through the netlist, inverters included. Each scan flop's D is
then evaluated in three-valued logic from the cells' Liberty functions,
with the ports as held (``rst_n`` high, every other input 0), macro and
slice outputs unknown, the reset synchronizer's two plain flops settled to
their D inputs, and a clock gate's
enable deciding whether its flops capture or hold. Every flop with a known
value must show it at ``scan_out`` after the right number of shifts.
Flops fed from a macro or a slice, or from an unknown register, are not
compared. The slices' own flops are checked in the slice's run, since
their model at the top holds its chains in the capture cycle.

.. list-table:: Chains and shift (M)
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - bits compared in the shift
     - wrong
   * - ``eca_slice``
     - 26
     - 549 to 550
     - 1,691
     - 0
   * - ``eca_top``
     - 20 own, 104 of the slices
     - 534 to 535 own, slices 549 to 550
     - 8,373
     - 0

Both shifts ran 614 cycles at 10 ns.

.. list-table:: Capture (M)
   :header-rows: 1

   * - level
     - scan flops
     - with a known value
     - of them captured a new value
     - wrong
   * - ``eca_slice``
     - 14,299
     - 10,268
     - 2,026
     - 0
   * - ``eca_top``
     - 10,691
     - 5,615
     - 1,697
     - 0

``u_slice0`` to ``u_slice3`` take scan ports 20 to 45, 46 to 71, 72 to 97
and 98 to 123, each chain ``j`` of slice ``N`` straight on port
``20 + 26N + j``. All four are the one hardened block, so the order of
the flops in every slice chain is the same.

Failure demonstrations
----------------------

A release run shows each check failing once on a copy of its own build,
with the faults that the own checks document lists. In R26 every planted
fault turned its check or the bench from pass to fail (5 of 5 at the
slice, 18 of 18 at the top, among them the stuck accumulator bit and the
collar that never starts in the top's final netlist). ``make
checks-fail-unplanted`` showed the capture check failing on a broken cell
model, with 889 of the slice's 10,268 compared bits wrong.

The test of the own slot wait behind a finish (Verification, Own slot
wait behind a finish) failed at both levels on the RTL frozen at commit
2f81f07, in its round at one fragment of the ``ordering`` run with seed 1,
where A's commit record left ahead of a stale copy's record that the
specification has it wait for. The RTL was corrected for it at commit
7558dbc. ``own_slot_d2``, which puts the old wait back together with the
last pass's blindness to a record that D2 owes, failed both benches in R26,
and ``finish_ignored`` failed the ``design_review`` run of
both wrapper benches in R26.

Runs
----

.. list-table::
   :header-rows: 1

   * - result
     - command
     - date
     - commit
   * - MBIST with and without planted faults, the collar that never
       starts, scan of both levels
     - ``make checks`` inside the release run R26 (M)
     - 2026-12-27
     - 630f562

An MBIST run took 2 to 3 s in the simulator; the scan checks were not
timed.
