Fold lane at a read latency of 32 cycles
========================================

With the commit folded in order inside the pipeline, every commit held the
pipeline for the memory read latency. At the design point of 32 cycles the
workload run measured 0.159 write-back beats per cycle and 0.286
accumulated beats per cycle behind commits (bench of the fold lane on the
earlier RTL). The fold lane replaces that fold: a commit is parked in the
hold buffer, its reads go out at once with up to 48 outstanding, and a
lane beside D2 passes each beat once into a ring of eight sums, which the
write-out XORs with the read data.

The first version of the change advanced the expected version when a
commit was parked and took one A0 pass per fragment. Its review found five
faults (design review rows R3-1 to R3-5), and the documents were changed
before the RTL: a commit is applied when its fold finishes, one pass per
beat, the finish register and slot rules. The pipeline model of the new
rules then found that the top's fold request queue needs 17 entries, since
a finished fold can still have reads to issue while its slot's next
commit is requested; the RTL took the 17th entry.

The first bench run on the integrated RTL passed every run but missed the
write-back goal with one fragment:

.. code-block:: text

   commit stream at 1 fragments, read latency 32: 128 writes in 147 cycles, commit engine latency so far 22
   commit stream at 4 fragments, read latency 32: 512 writes in 512 cycles, commit engine latency so far 22

The write trace showed one idle ``mem_w`` cycle after every fold. The
lane kept a bubble after each last pass, because the commit's source
register was loaded from the lane's slot register one cycle after the
slot itself, so the next fold's first pass could not follow at once. The
source register now loads from the slot of the next pass. A first attempt
that only dropped the bubble was caught by the bench (``model_cases``:
wrong write data at cycle 4946, the new fold multiplied with the old
source), which confirmed the cause.

.. list-table:: Workload at a read latency of 32 (bench, ``eca_top``)
   :header-rows: 1

   * - figure
     - goal
     - before the fix
     - after
   * - ``writeback_beats_per_cycle``
     - >= 1.0
     - 0.871
     - 1.000
   * - ``accum_beats_per_cycle``
     - >= 1.0
     - 1.000
     - 1.000
   * - ``completion_latency_max``
     - <= 14
     - 11
     - 11
   * - ``commit_latency_engine_max``
     - 12 (specification)
     - 22
     - 9
   * - ``behind_commits_beats_per_cycle``
     - reported
     - 0.926
     - 0.926
   * - ``writeback_beats_per_cycle_lat64``, ``_lat128``
     - reported
     - 0.729, 0.382
     - 0.729, 0.382

Plain updates mixed with four-fragment commits stay at 0.93 beats per
cycle: a fold pass that meets a plain beat in D2 holds it for the cycle.
The specification states this figure.

.. list-table:: Synthesis, before and after the fold lane
   :header-rows: 1

   * - level
     - cells before
     - cells after
     - flops before
     - flops after
   * - ``eca_slice``
     - 40,681
     - 45,237
     - 11,050
     - 12,560
   * - ``eca_top``
     - 25,517
     - 26,665
     - 10,327
     - 10,668

The slice's 1,510 new flops are the lane (621, of which the delta buffer
is 512 and the queue 64) and the sum ring with its control in the
accumulator unit. The top's are mostly the 256-bit vector of stripes whose
fold still has writes to be accepted. At the earlier outline of
126.36 x 189.54 um the routed slice came out at 60.6% (8,609 um2 of cells),
so the outline was derived again for 56%: 131.22 x 196.83 um, routed at
56.3%. That is over the locked outline goals of both levels (slice
25,828 um2 against 24,400, top 130,411 um2 against 124,000), which stand
in ``signoff/pending`` with this cause.

Two flow faults showed up on the way. The floorplan stage read the
netlist but did not count it among its inputs, so a changed netlist with
the same plan did not rerun the layout. And the clock tree stage reordered
scan from ``scan_chains.rpt``, which it rewrites itself, so rerunning it
alone stitched the top's chains from an order that the database no longer
had (13 of 19 chains broken in the floorplan check). The netlist is now an
input of the floorplan stage, and the stitch stage keeps its own copy of
the chain list.

.. list-table:: Layout with the fold lane (flow reports, extracted, SS/FF)
   :header-rows: 1

   * - level
     - setup func / mbist
     - hold FF
     - utilization
   * - ``eca_slice``
     - +56.2 / +57.1 ps
     - +2.9 ps
     - 56.3%
   * - ``eca_top``
     - +38.2 / +36.3 ps
     - +14.5 ps
     - 26.1% of spine and channels

The slice's hold at FF came out 2.9 ps over zero against a repair margin of
15 ps, which detailed routing took. The whole sign-off runs are recorded in
``runs/signoff_third.rst``.
