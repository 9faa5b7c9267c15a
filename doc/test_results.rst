Test results
============

Feodosia-ECA is tested after manufacture by MBIST over its 44 SRAM macros
and by scan over 103 chains, 19 of the top's own and 21 for each slice.
Both are run here on the final netlists of both levels, as routed, with
the kit's cell models and the macros' own models. The figures below come
from the release 1.2 run, ``make signoff SIGNOFF_RELEASE=1`` at commit
c45034a from a clean clone, whose ``make checks`` ran them on its own
layouts. Those layouts equal the release 1.0 and 1.1 runs' byte for byte,
and every figure below came out the same in all three. The same run's
``make eco-checks`` ran them on the top with the ECO of release 1.2: its
MBIST took the same 2,853 cycles with every macro passing and each planted
fault seen only at its macro, its 103 chains shifted 7,509 bits and
captured 5,864 of its 10,746 flops, none wrong, with the 80 new count
flops in its 19 own chains of 561 to 600 flops.

MBIST
-----

The bench ``tb/eca_mbist_gl_tb.sv`` resets the top, waits for the end of
the initialisation walk, sends one ``MBIST_START`` packet with all 44 bits
of the mask set and then reads ``MBIST_RESULT`` of every macro. It checks
the start packet's record (status applied, failure count), the cycles from
the start packet's handshake to its record against the limit of 4,000,
and for every macro the done bit, the fail bit and, for a failing macro,
the first failing word. The slices run in parallel, so every macro shares
the run's cycle count. ``in_ready`` rose 267 cycles after ``rst_n`` was
released.

.. list-table:: All 44 macros, no fault planted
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
     - 2,853
   * - 1 and 2, hold buffer banks
     - ``fakeram_256x128``
     - 1, 2, 12, 13, 23, 24, 34, 35
     - done, no fail
     - 2,853
   * - 3 to 10, accumulators
     - ``fakeregfile_128x64``
     - 3 to 10, 14 to 21, 25 to 32, 36 to 43
     - done, no fail
     - 2,853

A stuck bit is planted in a copy of the macro's model, in the one
instance that its hierarchical name selects: the bit reads as 1 whatever
was written. Each planted fault shows in its own macro's result and in
the failure count of the start record, and in no other macro.

.. list-table:: Planted faults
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
     - 2,853
   * - bit 3 of word 167 stuck at 1, window of ``u_slice1``
     - 11
     - done, fail, first failing word 167; 43 others done, no fail
     - 1
     - 2,853

Note that the done bits come from the top's sequencer, not from the
slices. A slice whose collar never ran would read done without a fail, so
only the two planted faults show that the fail path from a macro to its
result register works, for those two macros.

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
slice outputs unknown, the reset synchronizer settled, and a clock gate's
enable deciding whether its flops capture or hold. Every flop with a known
value must show it at ``scan_out`` after the right number of shifts.
Flops fed from a macro or a slice, or from an unknown register, are not
compared. The slices' own flops are checked in the slice's run, since
their model at the top holds its chains in the capture cycle.

.. list-table:: Chains and shift
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - bits compared in the shift
     - wrong
   * - ``eca_slice``
     - 21
     - 598 to 599
     - 1,384
     - 0
   * - ``eca_top``
     - 19 own, 84 of the slices
     - 561 to 562 own, slices 598 to 599
     - 7,486
     - 0

.. list-table:: Capture
   :header-rows: 1

   * - level
     - scan flops
     - with a known value
     - of them captured a new value
     - wrong
   * - ``eca_slice``
     - 12,560
     - 9,555
     - 2,233
     - 0
   * - ``eca_top``
     - 10,666
     - 5,789
     - 1,641
     - 0

``u_slice0`` to ``u_slice3`` take scan ports 19 to 39, 40 to 60, 61 to 81
and 82 to 102, each chain ``j`` of slice ``N`` straight on port
``19 + 21N + j``. All four are the one hardened block, so the order of
the flops in every slice chain is the same.

Failure demonstrations
----------------------

The release run showed each check failing once on a copy of its own
build. The MBIST check met write data bit 63 of accumulator macro 5 tied
low in the slice's final netlist and printed ``MBIST FAIL`` with that
macro failing in all four slices. The scan shift check met the first scan
flop of each level taking ``scan_en`` on its SI pin and printed
``eca_slice: FAIL`` and ``eca_top: FAIL``. The capture check met the
kit's ``AND2x2`` model turned into an OR (``make scan-capture-fail``),
which no shift path passes, and failed on capture alone. The faults and
how they are planted are listed in the checks document.

Runs
----

.. list-table::
   :header-rows: 1

   * - result
     - command
     - date
     - commit
   * - MBIST, planted faults, scan of both levels and of the top with
       the ECO
     - ``make signoff SIGNOFF_RELEASE=1`` (its ``make checks``, ``make
       eco-checks``, its faults and ``make checks-fail-unplanted``), the
       release 1.2 run
     - 2026-12-26
     - c45034a
   * - ``mbist-sim-fail``, ``scan-capture-fail``
     - ``make mbist-sim-fail scan-capture-fail``
     - 2026-12-25
     - 7182759, layouts of commit ee59a81

An MBIST run takes about 2 s in the simulator. The scan check takes about two minutes for
each level, most of it for building the simulation.
